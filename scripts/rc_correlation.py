# Wire RC correlation, placement estimate against extraction

import os
import sys

import numpy
import odb
from openroad import Design, Tech

root = os.environ["PROJECT_ROOT"]
database = os.environ["RC_DB"]
spef = os.environ["RC_SPEF"]
rc_file = os.environ["RC_SETTINGS"]
out_file = os.environ["RC_OUT"]
min_length = float(os.environ.get("RC_MIN_LENGTH", "300"))
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Read the slow views and the routed database
tech = Tech()
for lib in [
    f"{kit}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{kit}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    os.environ["SLICE_LIB_SLOW"],
]:
    tech.readLiberty(lib)
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


# Measure each signal net's routed length on each layer
def routed_lengths(wire):
    lengths = dict.fromkeys(layers, 0.0)
    vias = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
    return lengths, vias


nets = []
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths, vias = routed_lengths(wire)
    total = sum(lengths.values())
    if total >= min_length:
        nets.append((net.getName(), net.getSigType(), lengths, vias, total))
print(f"rc: {len(nets)} routed nets of {min_length:.0f} um or more")
if not nets:
    sys.exit("rc: no net to correlate")

# Wire capacitance of each net, estimated from placement and extracted
tcl(f"source {rc_file}")

# Capacitance per um that the estimate gives each kind of net
estimate_unit = {}
with open(rc_file) as settings:
    for line in settings:
        words = line.split()
        if words[:2] == ["set_wire_rc", "-signal"] or words[:2] == ["set_wire_rc", "-clock"]:
            estimate_unit[words[1][1:].upper()] = float(words[words.index("-capacitance") + 1]) * 1e3
tcl("estimate_parasitics -placement")


def wire_caps():
    caps = []
    for name, _, _, _, _ in nets:
        value = tcl(f"[sta::find_net {{{name}}}] wire_capacitance [sta::cmd_scene] max")
        caps.append(float(value) * 1e15)
    return numpy.array(caps)


estimated = wire_caps()
tcl(f"read_spef {spef}")
extracted = wire_caps()

# Fit capacitance per um of each layer to the extraction
matrix = numpy.array([[lengths[layer] for layer in layers] for _, _, lengths, _, _ in nets])
used = [i for i, layer in enumerate(layers) if matrix[:, i].sum() > 0]
fit, _, _, _ = numpy.linalg.lstsq(matrix[:, used], extracted, rcond=None)
routed = matrix.sum(axis=1)

with open(out_file, "w") as out:
    out.write(f"database {database}\nparasitics {spef}\nestimate {rc_file}\n")
    out.write(f"nets {len(nets)} routed {min_length:.0f} um or more\n\n")
    out.write("layer      routed um   share   fitted fF/um\n")
    fitted = dict(zip([layers[i] for i in used], fit))
    for i, layer in enumerate(layers):
        share = matrix[:, i].sum() / routed.sum()
        value = f"{fitted[layer]:.4f}" if layer in fitted else "-"
        out.write(f"{layer:10} {matrix[:, i].sum():10.0f} {share:7.1%}   {value}\n")
    ratio = extracted / numpy.maximum(estimated, 1e-3)
    kinds = numpy.array([kind for _, kind, _, _, _ in nets])
    unit = numpy.array([estimate_unit[kind] for kind in kinds])
    detour = routed / numpy.maximum(estimated / unit, 1.0)
    out.write(f"routed / estimated length: median {numpy.median(detour):.2f}, "
              f"90th percentile {numpy.percentile(detour, 90):.2f}\n")
    for kind in ("SIGNAL", "CLOCK"):
        chosen = kinds == kind
        if chosen.any():
            out.write(f"{kind.lower()} nets {chosen.sum()}: extracted / estimated median "
                      f"{numpy.median(ratio[chosen]):.2f}, extracted fF per routed um median "
                      f"{numpy.median(extracted[chosen] / routed[chosen]):.4f}\n")
    out.write(f"\nextracted / estimated wire capacitance: median {numpy.median(ratio):.2f}, "
              f"mean {ratio.mean():.2f}, 90th percentile {numpy.percentile(ratio, 90):.2f}\n")
    out.write(f"extracted capacitance per routed um: median {numpy.median(extracted / routed):.4f} fF/um\n")
    out.write(f"estimated capacitance per routed um: median {numpy.median(estimated / routed):.4f} fF/um\n")
    out.write("\nworst nets by extracted / estimated capacitance\n")
    out.write("net                                                        routed um  est fF  ext fF  vias\n")
    for index in numpy.argsort(-extracted)[:40]:
        name, _, _, vias, total = nets[index]
        out.write(f"{name[:58]:58} {total:10.0f} {estimated[index]:7.1f} {extracted[index]:7.1f} {vias:5d}\n")
print(open(out_file).read())
