Run repair-1: a second repair on the extraction of the first
=============================================================

Input: the routed and repaired chip of run chip-route-7 (commit ``2bddaf9``),
with the repair stage's routes extracted by ``extract_corners``. One round of
the second repair stage (``flow/chip/repair.tcl`` as of commit ``7134ef5``:
repair_design, repair_timing for setup and hold, legalization of the changed
cells, incremental global and detailed routing, one antenna round) ran on four
threads in 25 minutes. ``signoff run signoff/chip.toml --only
slack,electrical,clocks,parasitics`` then judged the result.

============================  ======================  ======================
Figure (slow unless noted)    run chip-route-7        this run
============================  ======================  ======================
Setup, func                   -6.917 ns, 435 eps      -1.096 ns, 394 eps
Worst setup path              buf_1 into A_MEN        tracker ``run`` into
                                                      ``g_output[1].read_base``
Hold, func (slow/typ/fast)    +0.005/-0.007/-0.013    -0.108/-0.114/-0.126 ns
                                                      (one delay line A_ADDR)
Hold, shift                   -0.755 ns               -0.751 ns (unchanged
                                                      scan-hop stage)
Slew, capacitance pins over   194, 51                 138, 40
clocks                        pass                    pass
============================  ======================  ======================

What it showed:

- The first repair's own repeaters were the cause of the -6.917 ns: timed on
  their extracted wires they were resized and the A_MEN edge fell from 8.154
  to 2.820 ns.
- repair_design on extracted wires finds slew and capacitance misses but can
  neither buffer (RSZ-0075) nor resize most of them. The committed stage adds
  a buf_16 for each buffer over its capacitance limit and a buf_4 at each
  memory input over its slew limit; on this database that took the slew
  misses as timed from 167 to 72 pins (29 of them board-facing pad pins). It
  also frees test_mode and scan_en for one repair_design, since the test_mode
  pad drove 21 pins unbuffered (4.056 ns edge). Neither has been through a
  routed round and sign-off yet.
- The worst setup path left is about 50 gates of the tracker's arithmetic
  (6.8 ns of logic in the 7.234 ns period), captured through a clock gate.
- A loop of two rounds with extraction in a child process ran through its
  first round on the same database; the run was not judged by signoff.

Not run: a full build with these stages. A clean ``make signoff`` of commit
``15ddb29`` reached the first repair stage and stopped in its second antenna
round on ODB-0269: with ``-end_incremental``, ``-congestion_report_file``
made OpenROAD write markers to a file with a garbage name, and the name held
a slash. The option is removed from every incremental end.
