# Region constraints for nextpnr-ecp5, run with --pre-place on the packed design.
import re

# LANES
# Each lane's multipliers sit on a DSP row (rows 10, 34 and 58) in columns
# with at least ten multiplier sites, and the flip-flops that drive their
# operands and take their products are held to the same box. The lanes of
# bank A (beams 0 to 3) take the right halves of rows 10 and 34, next to that
# bank's queue and to the outbound links, and those of bank B the middle and
# right of rows 34 and 58. The rest of each lane is left to the placer, which
# pulls it to these anchors.
LANE_BOXES = [(57, 1, 85, 22), (86, 1, 123, 22), (57, 24, 85, 46), (86, 24, 123, 46),
              (30, 24, 56, 46), (30, 47, 56, 70), (57, 47, 85, 70), (86, 47, 123, 70)]

# UNITS
# Only the flip-flops of these units are held, because the static placer's
# solver does not see regions and its legaliser takes very long to bring a
# large number of constrained cells into their regions. Each bank's queue
# manager and the request and response crossings of its lanes keep to a box
# between that bank's address pins and its lanes, so that a crossing's
# control logic stays in one place while its data spread to the pins. The
# inbound links and their clock monitors, start-up sequencers and domain
# resets keep to the left, and the outbound links and the time base to the
# right, beside their pins.
UNITS = [
    ("queue_bank_a", (40, 1, 100, 20), r"u_slot_queue\.bank\[0\]\.manager\."),
    ("queue_bank_b", (40, 76, 100, 94), r"u_slot_queue\.bank\[1\]\.manager\."),
    ("crossings_bank_a", (40, 1, 100, 20), r"u_slot_queue\.bank\[0\]\.lane\[\d\]\.\w+_crossing\."),
    ("crossings_bank_b", (40, 72, 100, 94), r"u_slot_queue\.bank\[1\]\.lane\[\d\]\.\w+_crossing\."),
    ("inbound_links", (1, 2, 40, 46), r"(g_rx\[\d\]\.u_rx_link|u_clock_reset\.g_rx\[\d\])\."),
    ("outbound_links", (82, 6, 125, 80), r"g_tx\[\d\]\.u_tx_link\."),
    ("time_base", (96, 1, 125, 30), r"u_time_base\."),
]

# RESET DRIVERS
# The datapath and SRAM domain resets each leave one flip-flop for the copies
# of every unit. The placer leaves such a driver next to its own input, at the
# right edge, so it is placed in the centre instead, with the first stage of
# its synchronizer in the same slice. That stage, left free, was placed up to
# 30 tiles from the OR gate that resets both and missed the crossing bound of
# one SRAM clock period. The two are fixed to a slice rather than held to a
# region, because holding any more reset flip-flops to the centre region left
# the legaliser running for over half an hour on some seeds. A DCCA cannot
# carry the resets, because nextpnr routes no global network to LSR pins.
RESET_SLICES = {"rst_dp": "X64/Y47/SLICEA", "rst_sram": "X62/Y47/SLICEA"}

for beam in range(8):
    x0, y0, x1, y1 = LANE_BOXES[beam]
    ctx.createRectangularRegion(f"lane{beam}", x0, y0, x1, y1)
for name, (x0, y0, x1, y1), _ in UNITS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

held = {}


def hold(cell_name, region):
    if region not in held:
        held[region] = set()
    held[region].add(cell_name)


fixed = {}
for cell_name, cell in ctx.cells:
    q = cell.ports["Q"].net if "Q" in cell.ports else None
    if cell.type != "TRELLIS_FF" or q is None or q.name not in RESET_SLICES:
        continue
    data = [cell.ports[port].net for port in ("DI", "M") if port in cell.ports and cell.ports[port].net is not None]
    first = data[0].driver.cell if len(data) == 1 else None
    if first is None or first.type != "TRELLIS_FF" or first.ports["LSR"].net.name != cell.ports["LSR"].net.name:
        raise SystemExit("reset driver %s has no synchronizer stage before it" % cell_name)
    fixed[first.name] = RESET_SLICES[q.name] + ".FF0"
    fixed[cell_name] = RESET_SLICES[q.name] + ".FF1"
if len(fixed) != 2 * len(RESET_SLICES):
    raise SystemExit("reset drivers found: %d, expected %d" % (len(fixed) // 2, len(RESET_SLICES)))
for cell_name, bel in fixed.items():
    ctx.cells[cell_name].setAttr("BEL", bel)

# multipliers and their operand and product flip-flops
for cell_name, cell in ctx.cells:
    match = re.match(r"g_beam\[(\d)\]\.", cell_name)
    if cell.type != "MULT18X18D" or not match:
        continue
    region = "lane" + match.group(1)
    hold(cell_name, region)
    for port_name, port in cell.ports:
        net = port.net
        if net is None or not port_name[1:].isdigit():
            continue
        if port_name[0] in "AB" and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF":
            hold(net.driver.cell.name, region)
        if port_name[0] == "P":
            for user in net.users:
                if user.cell.type == "TRELLIS_FF":
                    hold(user.cell.name, region)

# Synthesis names a cell after one of its nets, which can belong to the
# other bank where logic of both banks was merged or renamed. A flip-flop
# whose loads lie mostly in another region's unit goes with its loads.
def unit_of(cell_name):
    for region, _, expression in UNITS:
        if re.match(expression, cell_name):
            return region
    return None


moved = 0
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "BEL" in cell.attrs:
        continue
    region = unit_of(cell_name)
    if region is None:
        continue
    q = cell.ports["Q"].net if "Q" in cell.ports else None
    votes = {}
    if q is not None:
        for user in q.users:
            user_region = unit_of(user.cell.name)
            if user_region is not None:
                votes[user_region] = votes.get(user_region, 0) + 1
    if votes:
        best = max(votes, key=votes.get)
        if best != region and votes[best] > votes.get(region, 0):
            region = best
            moved += 1
    hold(cell_name, region)

for region, cells in held.items():
    for cell_name in cells:
        ctx.constrainCellToRegion(cell_name, region)

# A region left empty means the hierarchy changed under the floorplan
expected = [f"lane{beam}" for beam in range(8)] + [name for name, _, _ in UNITS]
empty = [region for region in expected if not held.get(region)]
if empty:
    raise SystemExit("floorplan regions with no cells: %s" % ", ".join(empty))
for region in expected:
    print("region %-16s %5d cells" % (region, len(held[region])))
print("flip-flops held with their loads rather than by name: %d" % moved)
for cell_name, bel in sorted(fixed.items(), key=lambda item: item[1]):
    print("fixed %-16s %s" % (bel, cell_name))
