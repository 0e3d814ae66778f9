# Product from one power-up state
import os
import re
from pyosys import libyosys as ys

design = ys.Design()
ys.run_pass("script " + os.environ["PAIR_SCRIPT"], design)
module = design.top_module()

# Turn each kept clock gate into an enable. A register behind a gate takes
# its D only where the gate's enable or test enable was high, as at an edge
# of the gated clock.
def bit_key(signal):
    bit = signal.as_bit()
    return (bit.wire.name.str(), bit.offset) if bit.wire else None


gated = {}
gates = [cell for cell in module.selected_cells() if cell.type.str() == "\\ICGx2_ASAP7_75t_R"]
if gates:
    ys.run_pass("dffunmap", design)
for index, cell in enumerate(gates):
    enable = module.addWire(ys.IdString("\\gate_enable_%d" % index), 1)
    module.addOr(ys.IdString("\\gate_or_%d" % index), cell.getPort(ys.IdString("\\ENA")),
                 cell.getPort(ys.IdString("\\SE")), ys.SigSpec(enable))
    clock = cell.getPort(ys.IdString("\\CLK"))
    gated[bit_key(cell.getPort(ys.IdString("\\GCLK")))] = (clock, ys.SigSpec(enable))
    module.connect(cell.getPort(ys.IdString("\\GCLK")), clock)
    module.remove(cell)
behind = 0
for cell in list(module.selected_cells()):
    if not cell.is_builtin_ff():
        continue
    key = bit_key(cell.getPort(ys.IdString("\\CLK"))) if cell.hasPort(ys.IdString("\\CLK")) else None
    if key not in gated:
        continue
    if cell.type.str() != "$dff":
        raise SystemExit("pair: %s behind a gate is a %s" % (cell.name.str(), cell.type.str()))
    clock, enable = gated[key]
    data = cell.getPort(ys.IdString("\\D"))
    output = cell.getPort(ys.IdString("\\Q"))
    held = module.addWire(ys.IdString("\\gate_d_%d" % behind), data.size())
    module.addMux(ys.IdString("\\gate_mux_%d" % behind), output, data, enable, ys.SigSpec(held))
    cell.setPort(ys.IdString("\\D"), ys.SigSpec(held))
    cell.setPort(ys.IdString("\\CLK"), clock)
    behind += 1
print("pair: %d clock gates, %d registers behind them" % (len(gates), behind))

# Index named wire bits
wires = {}
for wire in module.selected_wires():
    wires[wire.name.str()] = wire


def twin_bit(bit):
    name = bit.wire.name.str() if bit.wire else ""
    if not name.startswith("\\u_m"):
        return None
    other = wires.get("\\u_g" + name[len("\\u_m"):])
    if other is None or other.width != bit.wire.width:
        return None
    return ys.SigSpec(other, bit.offset, 1)


# Share the free values of the macro models. Copies u_m... take the values of
# their twins u_g..., so both copies see one memory.
shared = 0
for cell in list(module.selected_cells()):
    kind = cell.type.str()
    if kind not in ("$anyseq", "$anyconst"):
        continue
    output = cell.getPort(ys.IdString("\\Y"))
    bits = output.to_sigbit_vector()
    twins = [twin_bit(bit) for bit in bits]
    if not bits or any(twin is None for twin in twins):
        continue
    module.remove(cell)
    target = ys.SigSpec()
    for twin in twins:
        target.append(twin)
    module.connect(output, target)
    shared += 1

# Start every paired register equal. Both copies stand for one chip, so a
# register without reset powers up with one value in both.
gold = ys.SigSpec()
mutant = ys.SigSpec()
paired = 0
unpaired = []
for cell in module.selected_cells():
    if not cell.is_builtin_ff():
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        twin = twin_bit(bit)
        if twin is None:
            if bit.wire and bit.wire.name.str().startswith("\\u_m"):
                unpaired.append(bit.wire.name.str())
            continue
        mutant.append(ys.SigSpec(bit.wire, bit.offset, 1))
        gold.append(twin)
        paired += 1

if paired:
    same = module.addWire(ys.IdString("\\pair_same"), 1)
    module.addEq(ys.IdString("\\pair_eq"), gold, mutant, ys.SigSpec(same))
    first = module.Initstate(ys.IdString("\\pair_init"))
    module.addAssume(ys.IdString("\\pair_assume"), ys.SigSpec(same), first)

# Tie each probe input of the miter to the internal wire that it names
probes = 0
for wire in list(module.selected_wires()):
    if not wire.port_input or not wire.has_attribute(ys.IdString("\\probe")):
        continue
    target = wires.get("\\" + wire.get_string_attribute(ys.IdString("\\probe")))
    if target is None or target.width != wire.width:
        raise SystemExit("pair: probe %s names no wire of its width" % wire.name.str())
    wire.port_input = False
    module.connect(ys.SigSpec(wire), ys.SigSpec(target))
    probes += 1
module.fixup_ports()

# Assert every paired register equal in every cycle, but those that
# PAIR_LOOSE matches, whose relation the miter states itself
loose = os.environ.get("PAIR_LOOSE", "")
if os.environ.get("PAIR_ASSERT") and paired:
    kept_gold = ys.SigSpec()
    kept_mutant = ys.SigSpec()
    loosened = set()
    for gold_bit, mutant_bit in zip(gold.to_sigbit_vector(), mutant.to_sigbit_vector()):
        name = mutant_bit.wire.name.str()[len("\\u_m."):]
        if loose and re.search(loose, name):
            loosened.add(name)
            continue
        kept_gold.append(ys.SigSpec(gold_bit.wire, gold_bit.offset, 1))
        kept_mutant.append(ys.SigSpec(mutant_bit.wire, mutant_bit.offset, 1))
    equal = module.addWire(ys.IdString("\\pair_equal"), 1)
    module.addEq(ys.IdString("\\pair_equal_eq"), kept_gold, kept_mutant, ys.SigSpec(equal))
    module.addAssert(ys.IdString("\\pair_assert"), ys.SigSpec(equal), ys.SigSpec(True))
    print("pair: %d register bits asserted equal in every cycle, loose: %s" % (kept_gold.size(), ", ".join(sorted(loosened)) or "none"))

print("pair: %d free values shared, %d register bits paired, %d probes" % (shared, paired, probes))
for name in sorted(set(unpaired)):
    print("pair: no twin for " + name)
ys.run_pass("check -assert", design)
ys.run_pass("write_rtlil " + os.environ["PAIR_OUT"], design)
