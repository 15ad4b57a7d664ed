import netlist

SCAN_FLOP = "sg13g2_sdf"
FLOP = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl")
# The routed netlist also carries the hold repair's delay cells.
BUFFERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
           "sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"}
INVERTERS = {"sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"}
PARTITION = "prach_antenna"
CLOCK_GATE = "sg13g2_slgcp_1"
PARTITION_CONTROLS = ("rst_core_n", "scan_en", "test_mode")
SPARE_PREFIX = "spare_"


def is_scan_flop(instance):
    return instance.cell.startswith(SCAN_FLOP)


def is_sequential(instance):
    return instance.cell.startswith(FLOP) or instance.cell.startswith("RM_") or instance.cell == "sample_link_phy"


def output_pin(instance):
    return "X" if instance.cell in BUFFERS else "Y"


# CHAIN TRACE
# From a net, buffers and inverters are followed to the next scan element:
# a scan flop's SCD pin, a partition's scan_in pin or a scan_out port.

def next_elements(module, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for instance, pin in module.loads.get(net, []):
            if instance.cell in BUFFERS or instance.cell in INVERTERS:
                step = 1 if instance.cell in INVERTERS else 0
                pending.append((instance.pins[output_pin(instance)], inversions + step))
            elif is_scan_flop(instance) and pin == "SCD":
                found.append(("flop", instance, inversions))
            elif instance.cell == PARTITION and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inversions))
    return found


def trace(module, start, partition_chains):
    """Flops and inversions of the chain from port scan_in[b], and its end."""
    net = start
    length = 0
    inversions = 0
    members = []
    while True:
        found = next_elements(module, net)
        if len(found) != 1:
            names = ", ".join(describe(element) for element in found) or "nothing"
            return members, length, inversions, "%s reaches %s" % (net, names)
        kind, element, steps = found[0]
        inversions += steps
        if kind == "port":
            return members, length, inversions, element
        if kind == "flop":
            members.append(element)
            length += 1
            net = element.pins["Q"]
        else:
            instance, pin = element
            bit = int(pin[len("scan_in["):-1])
            inner_length, inner_inversions = partition_chains[bit]
            length += inner_length
            inversions += inner_inversions
            members.append(instance)
            net = instance.pins["scan_out[%d]" % bit]
        if length > 100000:
            return members, length, inversions, "a loop"


def describe(element):
    kind, item, _ = element
    if kind == "flop":
        return item.name + "/SCD"
    if kind == "partition":
        return "%s/%s" % (item[0].name, item[1])
    return item


# CONTROL CONES
# Every cell ahead of a pin, through combinational cells, up to ports,
# ties and sequential cells. Scan flops found there can toggle during shift.

def cone_sources(module, net):
    sources = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            sources.add("undriven " + net)
            continue
        instance, pin = driver
        if instance is None:
            sources.add("port " + pin)
        elif instance.cell.startswith("sg13g2_tie"):
            sources.add("tie")
        elif is_sequential(instance):
            kind = "scan flop" if is_scan_flop(instance) else "cell " + instance.cell
            sources.add("%s %s" % (kind, instance.name))
        else:
            for input_pin, input_net in instance.pins.items():
                if input_pin != output_pin(instance) and input_pin not in ("Q", "GCLK"):
                    pending.append(input_net)
    return sources


def control_checks(module):
    """Test controls that a scan flop or an undriven net can reach."""
    checks = []
    partitions = [instance for instance in module.instances.values() if instance.cell == PARTITION]
    for instance in sorted(partitions, key=lambda item: item.name):
        for control in PARTITION_CONTROLS:
            checks.append(("%s/%s" % (instance.name, control), cone_sources(module, instance.pins[control])))

    resets = set()
    enables = set()
    gates = set()
    for instance in module.instances.values():
        if is_scan_flop(instance):
            resets |= cone_sources(module, instance.pins["RESET_B"])
            enables |= cone_sources(module, instance.pins["SCE"])
        elif instance.cell == CLOCK_GATE:
            gates |= cone_sources(module, instance.pins["SCE"])
    checks.append(("scan flop RESET_B pins", resets))
    checks.append(("scan flop SCE pins", enables))
    checks.append(("clock gate SCE pins", gates))

    results = []
    for name, sources in checks:
        bad = sorted(source for source in sources if source.startswith(("scan flop", "undriven")))
        results.append((name, sorted(sources), bad))
    return results


# LEVEL

def trace_level(module, partition_chains):
    inputs = sorted((bit for bit, direction in module.ports.items()
                     if direction == "input" and bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    chains = []
    stitched = set()
    for start in inputs:
        bit = int(start[8:-1])
        members, length, inversions, end = trace(module, start, partition_chains)
        stitched.update(member.name for member in members if member.cell != PARTITION)
        complete = end == "scan_out[%d]" % bit
        chains.append((bit, length, inversions, end if not complete else ""))
    # Spare flops stand apart, for metal-only changes, on no chain.
    loose = sorted(instance.name for instance in module.instances.values()
                   if is_scan_flop(instance) and instance.name not in stitched
                   and not instance.name.startswith(SPARE_PREFIX))
    spares = sorted(instance.name for instance in module.instances.values()
                    if is_scan_flop(instance) and instance.name.startswith(SPARE_PREFIX))
    stitched_spares = sorted(name for name in spares if name in stitched)
    return chains, loose, spares, stitched_spares
