# Hand-off manifest
# Usage: tclsh manifest.tcl HANDOFF_DIR SOURCES_FILE RUN_DIR...

package require json

lassign $argv handoff sources_file
set run_dirs [lrange $argv 2 end]
set failures 0

# Report one miss
proc miss {message} {
  global failures
  puts "manifest: FAIL $message"
  incr failures
}

# Name a path from the project's root where it lies below it
proc shown {path} {
  return [string map [list "[pwd]/" ""] $path]
}

# Return a file's SHA-256
proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# Name the checkout's commit
set commit [string trim [exec git rev-parse --short=12 HEAD]]
set changes [exec git status --porcelain --untracked-files=no]
set commit_label [expr {$changes eq "" ? $commit : "$commit with uncommitted changes"}]
puts "manifest: checkout at $commit_label"

# Read each sign-off run's verdict and the files it judged
set runs {}
foreach run_dir $run_dirs {
  set report $run_dir/report.json
  if {![file readable $report]} {
    miss "cannot read $report"
    continue
  }
  set stream [open $report]
  set data [::json::json2dict [read $stream]]
  close $stream
  set inputs {}
  dict for {path digest} [dict get $data inputs] {
    dict set inputs [file normalize $path] $digest
  }

  # Compare the committed files that the run read with the checkout
  set differ {}
  dict for {path digest} [dict get $data inputs] {
    if {![catch {exec git ls-files --error-unmatch $path}] && [sha256 $path] ne $digest} {
      lappend differ $path
    }
  }
  set label "[shown $run_dir] ([dict get $data verdict])"
  set matches [expr {[llength $differ] ? "differ from $commit in [join $differ {, }]" : "match $commit"}]
  set run_commit [expr {[llength $differ] ? "other than $commit ([join $differ {, }] differ)" : $commit}]
  dict set runs [file normalize $run_dir] [dict create label $label inputs $inputs matches $matches commit $run_commit]
  puts "manifest: run $label, committed inputs $matches"
}

# Check that every source file is the one its run judged
set stream [open $sources_file]
set sources {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split [string trim $line] |] file source run_dir
  lappend sources [list $file $source $run_dir]
  set run [file normalize $run_dir]
  foreach given [split $source +] {
    set path [file normalize $given]
    if {![file readable $path]} {
      miss "$file: cannot read its source [shown $given]"
    } elseif {[dict exists $runs $run inputs $path] && [sha256 $path] ne [dict get $runs $run inputs $path]} {
      miss "$file: [shown $given] differs from the file that [shown $run_dir] judged"
    }
  }
}
close $stream

# Write the manifest
# A file taken from a run has that run's commit. The abstract and the timing
# models are written here by the checkout's scripts, so they have its commit.
set manifest [open $handoff/manifest.tsv w]
puts $manifest "# Rajang-DBF hand-off, made at commit $commit_label"
dict for {run_dir run} $runs {
  puts $manifest "# run [dict get $run label]: committed inputs [dict get $run matches]"
}
if {[file readable $handoff/checks/summary.txt]} {
  set summary [open $handoff/checks/summary.txt]
  while {[gets $summary line] >= 0} {
    puts $manifest "# check $line"
  }
  close $summary
}
puts $manifest [join {file bytes sha256 source run commit} "\t"]
foreach entry $sources {
  lassign $entry file source run_dir
  set path $handoff/$file
  if {![file exists $path]} {
    miss "$file is missing"
    continue
  }
  set run [file normalize $run_dir]
  set run_label [expr {[dict exists $runs $run] ? [dict get $runs $run label] : $run_dir}]
  set file_commit [expr {[dict exists $runs $run] && ![string match *.lib $file] && ![string match *.lef $file] ? [dict get $runs $run commit] : $commit}]
  puts $manifest [join [list $file [file size $path] [sha256 $path] [shown $source] $run_label $file_commit] "\t"]
}
close $manifest
puts "manifest: wrote $handoff/manifest.tsv, [llength $sources] files"

if {$failures} {
  puts "manifest: $failures failures"
  exit 1
}
