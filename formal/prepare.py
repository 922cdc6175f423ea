# Flat one-clock model of a harness, for formal/prove.py
# Run as: yosys -y formal/prepare.py, with PREPARE_IN and PREPARE_OUT naming
# the RTLIL files, PREPARE_SHARE=1 where a golden and a mutant copy sit side
# by side, PREPARE_SHARED_UNITS naming unit instances that both copies share
# and PREPARE_LEMMAS naming the flops that the change touches.
import os

from pyosys import libyosys as ys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}


def identifier(text):
    return ys.IdString(text)


def port(cell, name):
    return cell.getPort(identifier("\\" + name))


class Nets:
    """Bits joined by connections, so that two names of one net compare equal."""

    def __init__(self, module):
        self.parents = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                ra, rb = self.find(self.name(a)), self.find(self.name(b))
                if ra != rb:
                    if ra[0] == "const":
                        ra, rb = rb, ra
                    self.parents[ra] = rb

    @staticmethod
    def name(bit):
        if bit.is_wire():
            return (bit.wire.name.str(), bit.offset)
        return ("const", str(bit.data))

    def find(self, name):
        while self.parents.get(name, name) != name:
            name = self.parents[name]
        return name

    def key(self, signal):
        return tuple(self.find(self.name(bit)) for bit in signal.to_sigbit_vector())


design = ys.Design()
ys.run_pass("read_rtlil " + os.environ["PREPARE_IN"], design)
top_name = design.top_module().name.str().lstrip("\\")

# Shared units
# Such an instance is taken out of both copies. Its outputs become free
# inputs that the two copies share, and its inputs are compared by an
# assertion at every step. A unit is deterministic, so while its input
# history is the same in both copies so are its outputs, and the first step
# at which the inputs differ fails the proof.
shared_units = os.environ.get("PREPARE_SHARED_UNITS", "").split()
cut_ports = 0
for unit_module in design.selected_modules():
    for cell in list(unit_module.selected_cells()):
        instance = cell.name.str().lstrip("\\")
        if instance not in shared_units:
            continue
        definition = design.module(cell.type)
        for pin, signal in list(cell.connections().items()):
            label = "%s.%s" % (instance, pin.str().lstrip("\\"))
            if definition.wire(pin).port_output:
                value = unit_module.Anyseq(identifier("$shared$" + label), signal.size())
                wire = unit_module.addWire(identifier("\\shared_out." + label), signal.size())
                unit_module.connect(ys.SigSpec(wire), value)
                unit_module.connect(signal, ys.SigSpec(wire))
            else:
                wire = unit_module.addWire(identifier("\\shared_in." + label), signal.size())
                unit_module.connect(ys.SigSpec(wire), signal)
            wire.set_bool_attribute(identifier("\\keep"), True)
            cut_ports += 1
        unit_module.remove(cell)
if shared_units:
    print("prepare: %d ports of shared units cut" % cut_ports)

ys.run_pass("hierarchy -top " + top_name, design)
ys.run_pass("flatten", design)
ys.run_pass("memory_map", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

first_wire = module.wire(identifier("\\first_step"))
if first_wire is None:
    raise SystemExit("prepare: the harness has no first_step register")
first_step = ys.SigSpec(first_wire)

# Probes
# A harness wire with the attribute probe reads the net of that name inside
# the flattened design, so that lemmas can name internal registers.
probes = 0
for wire in list(module.selected_wires()):
    if wire.has_attribute(identifier("\\probe")):
        target_name = wire.get_string_attribute(identifier("\\probe"))
        target = module.wire(identifier("\\" + target_name))
        if target is None:
            raise SystemExit("prepare: no net %s for a probe" % target_name)
        if target.width != wire.width:
            raise SystemExit("prepare: probe of %s has the wrong width" % target_name)
        module.connect(ys.SigSpec(wire), ys.SigSpec(target))
        probes += 1
if probes:
    print("prepare: %d probes" % probes)

if shared_units:
    nets = Nets(module)
    drivers = {}
    for cell in module.selected_cells():
        if cell.type.str() == "$anyseq":
            drivers[nets.key(port(cell, "Y"))] = cell
    compared = 0
    for wire in list(module.selected_wires()):
        name = wire.name.str()
        if "golden" not in name:
            continue
        partner = module.wire(identifier(name.replace("golden", "mutant")))
        if "shared_in." in name:
            same = module.addWire(identifier("$shared$same%d" % compared), 1)
            module.addEq(identifier("$shared$eq%d" % compared), ys.SigSpec(wire), ys.SigSpec(partner),
                         ys.SigSpec(same))
            judged = module.addWire(identifier("$shared$judged%d" % compared), 1)
            module.addOr(identifier("$shared$or%d" % compared), ys.SigSpec(same), first_step,
                         ys.SigSpec(judged))
            print("prepare: shared input %d: %s" % (compared, name))
            check = module.addCell(identifier("$shared$assert%d" % compared), identifier("$assert"))
            check.setPort(identifier("\\A"), ys.SigSpec(judged))
            check.setPort(identifier("\\EN"), ys.SigSpec(ys.Const(1, 1)))
            compared += 1
        elif "shared_out." in name:
            driver = drivers.get(nets.key(ys.SigSpec(partner)))
            if driver is None:
                raise SystemExit("prepare: no free driver for " + partner.name.str())
            output = port(driver, "Y")
            module.remove(driver)
            module.connect(output, ys.SigSpec(wire))
    print("prepare: %d shared unit inputs compared" % compared)
    ys.run_pass("opt_clean", design)
    module = design.top_module()

# Gates
# Every flop behind a latch-based gate (models/cells.sv) goes onto the gate's
# own clock with the gate's enable as a flop enable. Inputs change only at the
# rising edge, so the latch holds exactly that enable at the edge. A flop on
# any other derived clock stops the run, because this model would be wrong
# for it.
nets = Nets(module)
gated = {}
for latch in [cell for cell in module.selected_cells() if cell.type.str() == "$dlatch"]:
    if latch.parameters[identifier("\\EN_POLARITY")].as_int() != 0:
        raise SystemExit("prepare: latch %s is open on the high phase" % latch.name.str())
    clock = port(latch, "EN")
    latched = ys.log_signal(port(latch, "Q"))
    if not latched.endswith(".enable_latched"):
        raise SystemExit("prepare: latch %s is not a clock gate's" % latched)
    enable_wire = module.wire(identifier(latched[:-len("enable_latched")] + "gate_enable"))
    if enable_wire is None:
        raise SystemExit("prepare: no gate_enable beside " + latched)
    for cell in module.selected_cells():
        if cell.type.str() != "$and":
            continue
        inputs = {nets.key(port(cell, "A")), nets.key(port(cell, "B"))}
        if inputs == {nets.key(clock), nets.key(port(latch, "Q"))}:
            gated[nets.key(port(cell, "Y"))] = (clock, ys.SigSpec(enable_wire))

clocks = set()
moved = 0
for cell in list(module.selected_cells()):
    if cell.type.str() not in FLOPS:
        continue
    clock = nets.key(port(cell, "CLK"))
    if clock in gated:
        base, enable = gated[clock]
        data = port(cell, "D")
        held = module.addWire(identifier("$prepare$held%d" % moved), data.size())
        module.addMux(identifier("$prepare$enable%d" % moved), port(cell, "Q"), data, enable,
                      ys.SigSpec(held))
        cell.setPort(identifier("\\D"), ys.SigSpec(held))
        cell.setPort(identifier("\\CLK"), base)
        clock = nets.key(base)
        moved += 1
    clocks.add(clock)
print("prepare: %d gates, %d flops moved onto their gate's clock, clocks %s"
      % (len(gated), moved, sorted(clocks)))
if len(clocks) > 1:
    raise SystemExit("prepare: more than one clock is left")

ys.run_pass("opt_clean", design)
ys.run_pass("async2sync", design)
ys.run_pass("dffunmap", design)
ys.run_pass("opt_clean", design)
module = design.top_module()

# Power-up
# Every flop loads a free value at the harness's first step, which the
# harness does not judge. A flop under a harness instance whose name starts
# with golden and the flop of the same name under the matching mutant
# instance load the same value. A flop that the change renamed or added loads
# one of its own.
flops = {}
for cell in module.selected_cells():
    if cell.type.str() == "$dff":
        flops[cell.name.str()] = cell
loaded = 0
paired = 0
for name, cell in sorted(flops.items()):
    if "mutant" in name and name.replace("mutant", "golden") in flops:
        continue
    partners = [cell]
    if "golden" in name and os.environ.get("PREPARE_SHARE") == "1":
        partner = flops.get(name.replace("golden", "mutant"))
        if partner is not None:
            partners.append(partner)
            paired += 1
    width = port(cell, "D").size()
    value = module.Anyseq(identifier("$powerup$value%d" % loaded), width)
    for side, flop in enumerate(partners):
        data = module.addWire(identifier("$powerup$d%d_%d" % (loaded, side)), width)
        module.addMux(identifier("$powerup$mux%d_%d" % (loaded, side)), port(flop, "D"), value,
                      first_step, ys.SigSpec(data))
        flop.setPort(identifier("\\D"), ys.SigSpec(data))
    loaded += 1
print("prepare: %d flops load a power-up value at the first step, %d pairs of them share it"
      % (loaded, paired))

# Lemmas
# With PREPARE_LEMMAS set, every pair of flops is asserted equal from the
# first step on, except flops whose name holds one of its words. Those are
# the registers that the change touches, and the harness states lemmas of its
# own for them. The assertions are proved with the ports, so k-induction can
# use them.
exempt = os.environ.get("PREPARE_LEMMAS", "").split()
if exempt:
    lemmas = 0
    for name, cell in sorted(flops.items()):
        if "golden" not in name or any(word in name for word in exempt):
            continue
        partner = flops.get(name.replace("golden", "mutant"))
        if partner is None:
            continue
        same = module.addWire(identifier("$lemma$same%d" % lemmas), 1)
        module.addEq(identifier("$lemma$eq%d" % lemmas), port(cell, "Q"), port(partner, "Q"),
                     ys.SigSpec(same))
        judged = module.addWire(identifier("$lemma$judged%d" % lemmas), 1)
        module.addOr(identifier("$lemma$or%d" % lemmas), ys.SigSpec(same), first_step,
                     ys.SigSpec(judged))
        print("prepare: lemma %d: %s" % (lemmas, name))
        check = module.addCell(identifier("$lemma$assert%d" % lemmas), identifier("$assert"))
        check.setPort(identifier("\\A"), ys.SigSpec(judged))
        check.setPort(identifier("\\EN"), ys.SigSpec(ys.Const(1, 1)))
        lemmas += 1
    print("prepare: %d flop pairs asserted equal, exempt: %s" % (lemmas, " ".join(exempt)))

ys.run_pass("write_rtlil " + os.environ["PREPARE_OUT"], design)
