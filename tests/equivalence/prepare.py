import sys
from pyosys import libyosys as ys

release, revision, miter, blackbox, output = sys.argv[1:6]

design = ys.Design()
ys.run_pass(f"read_slang --top lane_aligner_miter {blackbox} {release} {revision} {miter}", design)
ys.run_pass("hierarchy -top lane_aligner_miter", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)

module = design.top_module()

# UNIT CHECKS
# The units' own ordering checks describe the sequencer, not the units, so
# they are dropped and the ports are compared for every input sequence.
dropped = 0
for cell in list(module.cells_.values()):
    if cell.type.str() == "$check" and "miter" not in cell.get_string_attribute(ys.IdString("\\src")):
        module.remove(cell)
        dropped += 1
print(f"dropped {dropped} unit checks")

# GATED FLOPS
def bit_name(signal):
    bit = signal.as_bit()
    return (bit.wire.name.str(), bit.offset)

gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\clock_gate":
        enable = module.Or(ys.IdString("$" + cell.name.str().lstrip("\\") + "_enable"),
                           cell.getPort(ys.IdString("\\enable")),
                           cell.getPort(ys.IdString("\\test_enable")))
        gates[bit_name(cell.getPort(ys.IdString("\\gated_clk")))] = (cell.getPort(ys.IdString("\\clk")), enable)
        module.remove(cell)
print(f"replaced {len(gates)} clock gates")

# The reader gives a flop with an asynchronous reset as an asynchronous load
moved = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != "$aldff":
        continue
    key = bit_name(cell.getPort(ys.IdString("\\CLK")))
    if key not in gates:
        continue
    root, enable = gates[key]
    name = cell.name
    data = cell.getPort(ys.IdString("\\D"))
    state = cell.getPort(ys.IdString("\\Q"))
    load = cell.getPort(ys.IdString("\\ALOAD"))
    value = cell.getPort(ys.IdString("\\AD"))
    clock_polarity = cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool()
    load_polarity = cell.getParam(ys.IdString("\\ALOAD_POLARITY")).as_bool()
    if not clock_polarity:
        sys.exit(f"{name.str()} takes the falling edge")
    module.remove(cell)
    module.addAldffe(name, root, enable, load, data, state, value, True, True, load_polarity)
    moved += 1
print(f"moved {moved} gated flops onto enables")

left = [cell.name.str() for cell in module.cells_.values() if cell.type.str() == "\\clock_gate"]
if left:
    sys.exit(f"clock gates left: {left}")

ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)
