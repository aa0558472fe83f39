# =============================================================================
# floorplan.py : placement regions of relay_top for nextpnr-ecp5
# =============================================================================

import collections
import re

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
LOGIC_FILL = 0.85
BRAM_FILL  = 0.95
GROWTH     = 1.10

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
BRAM  = ("DP16KD",)
ALL   = LOGIC + BRAM

# Only block RAMs are fenced, and the logic of each unit follows them and its
# pins. nextpnr-ecp5 0.11 ignores regions in its analytic placer, and its
# strict legaliser did not bring fenced logic into its regions within 40
# minutes. Every region is still sized for its logic.
FENCED = BRAM

# -----------------------------------------------------------------------------
# Regions: name, x0, y0, x1, y1 (tiles, inclusive), cell types, patterns
# -----------------------------------------------------------------------------
# A region is sized for the cell types it lists, and two regions that list one
# type must not overlap. A pattern is a regular expression on the hierarchical
# cell name, with the factor its cells are sized with.
ACCESS_UPPER = "0-1"
ACCESS_LOWER = "2-3"
CORE_UPPER   = "4-5"
CORE_LOWER   = "6-7"


def mac(ports):
    return r"core\.g_mac\[[%s]\]\.(mac|rx_slice|tx_slice|rx_hold|tx_hold|core_hold)\." % ports


def fifo(ports, side):
    return r"core\.g_mac\[[%s]\]\.mac\.u_%s_fifo\." % (ports, side)


def pipe(index, units):
    return r"core\.g_pipe\[%d\]\.(%s)\." % (index, units)


REGIONS = [
    # MAC strips, by bank, with each FIFO in the block RAM row nearest its pins
    ("access_macs_0_1",  2,   2,  19, 46, LOGIC, [(mac(ACCESS_UPPER), 1.0)]),
    ("access_macs_2_3",  2,  47,  19, 93, LOGIC, [(mac(ACCESS_LOWER), 1.0)]),
    ("core_macs_4_5",  107,   2, 124, 46, LOGIC, [(mac(CORE_UPPER), 1.0)]),
    ("core_macs_6_7",  107,  47, 124, 93, LOGIC, [(mac(CORE_LOWER), 1.0)]),
    ("access_tx_0_1",    2,  22,  19, 22, BRAM,  [(fifo(ACCESS_UPPER, "tx"), 1.0)]),
    ("access_rx_0_1",    2,  46,  19, 46, BRAM,  [(fifo(ACCESS_UPPER, "rx"), 1.0)]),
    ("access_rx_2_3",    2,  70,  19, 70, BRAM,  [(fifo(ACCESS_LOWER, "rx"), 1.0)]),
    ("access_tx_2_3",    2,  82,  19, 82, BRAM,  [(fifo(ACCESS_LOWER, "tx"), 1.0)]),
    ("core_tx_4_5",    107,  22, 124, 22, BRAM,  [(fifo(CORE_UPPER, "tx"), 1.0)]),
    ("core_rx_4_5",    107,  46, 124, 46, BRAM,  [(fifo(CORE_UPPER, "rx"), 1.0)]),
    ("core_rx_6_7",    107,  70, 124, 70, BRAM,  [(fifo(CORE_LOWER, "rx"), 1.0)]),
    ("core_tx_6_7",    107,  82, 124, 82, BRAM,  [(fifo(CORE_LOWER, "tx"), 1.0)]),

    # Upstream pipeline and SRAM side
    ("exceptions",      20,   2,  49, 21, LOGIC, [(r"core\.(exceptions|exceptions_mgmt_reset)\.", 1.0)]),
    ("registers",       50,   2,  73, 21, LOGIC, [(r"core\.(registers|registers_reset)\.", 1.0)]),
    ("up_ingress",      20,  22,  53, 41, ALL,   [(pipe(0, "arbiter|ingress_reset"), 1.0),
                                                  (pipe(0, "parser"), GROWTH),
                                                  (r"core\.g_mac\[[0-3]\]\.rx_slice_far\.", 1.0)]),
    ("up_admission",    54,  22,  73, 41, ALL,   [(pipe(0, "admit|admit_reset|headers"), 1.0)]),
    ("up_rebuild",      74,   2, 106, 41, ALL,   [(pipe(0, "rebuild|rebuild_reset"), GROWTH),
                                                  (pipe(0, "buffer"), 1.0),
                                                  (r"core\.g_mac\[[4-7]\]\.tx_slice_far\.", 1.0)]),

    # Lookups, with their tables in the block RAM rows 46 and 70
    ("up_lookup",       20,  42,  68, 69, LOGIC, [(pipe(0, "lookup|mgmt_reset"), 1.0)]),
    ("down_lookup",     69,  42, 106, 69, LOGIC, [(pipe(1, "lookup|mgmt_reset"), 1.0)]),
    ("up_tables",       20,  46,  73, 70, BRAM,  [(pipe(0, "lookup"), 1.0)]),
    ("down_tables",     74,  46, 106, 70, BRAM,  [(pipe(1, "lookup"), 1.0)]),

    # Downstream pipeline
    ("down_rebuild",    20,  71,  65, 93, ALL,   [(pipe(1, "rebuild|rebuild_reset"), GROWTH),
                                                  (pipe(1, "buffer"), 1.0),
                                                  (r"core\.g_mac\[[0-3]\]\.tx_slice_far\.", 1.0)]),
    ("down_admission",  66,  71,  80, 93, ALL,   [(pipe(1, "admit|admit_reset|headers"), 1.0)]),
    ("down_ingress",    81,  71, 106, 93, ALL,   [(pipe(1, "arbiter|ingress_reset"), 1.0),
                                                  (pipe(1, "parser"), GROWTH),
                                                  (r"core\.g_mac\[[4-7]\]\.rx_slice_far\.", 1.0)]),
]

# Pins that anchor a region: region, port name pattern, ports
ANCHORS = [
    ("access_macs_0_1", r"rgmii_\w+|phy_reset_n", (0, 1)),
    ("access_macs_2_3", r"rgmii_\w+|phy_reset_n", (2, 3)),
    ("core_macs_4_5",   r"rgmii_\w+|phy_reset_n", (4, 5)),
    ("core_macs_6_7",   r"rgmii_\w+|phy_reset_n", (6, 7)),
]
PORT_WIDTH = {"rgmii_rxd": 4, "rgmii_txd": 4}
SRAM_REGION = "exceptions"
SRAM_PINS = r"sram_dq"


class FloorplanError(Exception):
    pass


# -----------------------------------------------------------------------------
# Device
# -----------------------------------------------------------------------------
capacity = collections.defaultdict(collections.Counter)
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ALL:
        location = ctx.getBelLocation(bel)
        capacity[(location.x, location.y)][kind] += 1
if not capacity:
    raise FloorplanError("no logic or block RAM bels in the device")

logic_tiles = [tile for tile, counts in capacity.items() if counts["TRELLIS_COMB"]]
first_column = min(x for x, _ in logic_tiles)
last_column  = max(x for x, _ in logic_tiles)
first_row    = min(y for _, y in logic_tiles)
last_row     = max(y for _, y in logic_tiles)


def bels_in(x0, y0, x1, y1):
    total = collections.Counter()
    for (x, y), counts in capacity.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            total.update(counts)
    return total


# -----------------------------------------------------------------------------
# Region geometry
# -----------------------------------------------------------------------------
problems = []
for name, x0, y0, x1, y1, kinds, _ in REGIONS:
    if not (0 <= x0 <= x1 and 0 <= y0 <= y1):
        problems.append("%s: empty rectangle" % name)
    if x0 < first_column or x1 > last_column or y0 < first_row or y1 > last_row:
        problems.append("%s: outside the logic area X%d..%d Y%d..%d"
                        % (name, first_column, last_column, first_row, last_row))
    inside = bels_in(x0, y0, x1, y1)
    for kind in kinds:
        if not inside[kind]:
            problems.append("%s: no %s bels" % (name, kind))

for index, first in enumerate(REGIONS):
    for second in REGIONS[index + 1:]:
        shared = set(first[5]) & set(second[5])
        if not shared:
            continue
        if first[1] <= second[3] and second[1] <= first[3] and first[2] <= second[4] and second[2] <= first[4]:
            problems.append("%s and %s overlap for %s" % (first[0], second[0], ", ".join(sorted(shared))))

# The regions tile the whole logic area, bottom rows included
uncovered = [(x, y) for x, y in logic_tiles
             if not any(x0 <= x <= x1 and y0 <= y <= y1 and "TRELLIS_COMB" in kinds
                        for _, x0, y0, x1, y1, kinds, _ in REGIONS)]
if uncovered:
    problems.append("%d logic tiles outside every region, rows %s"
                    % (len(uncovered), sorted(set(y for _, y in uncovered))))

if problems:
    raise FloorplanError("floorplan geometry:\n  " + "\n  ".join(problems))

# -----------------------------------------------------------------------------
# Pin anchors
# -----------------------------------------------------------------------------
pins = collections.defaultdict(list)
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO":
        continue
    pad = None
    for port_name, port in cell.ports:
        if port_name == "B" and port.net is not None:
            pad = port.net.name
    match = re.match(r"^(\w+?)(?:\[(\d+)\])?$", pad or "")
    location = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
    if match and location:
        pins[match.group(1)].append((int(match.group(2) or 0), int(location.group(1)), int(location.group(2))))

rectangles = {region[0]: region[1:5] for region in REGIONS}
for name, port_pattern, ports in ANCHORS:
    x0, y0, x1, y1 = rectangles[name]
    sites = [(x, y) for port, bits in pins.items() if re.fullmatch(port_pattern, port)
             for bit, x, y in bits if bit // PORT_WIDTH.get(port, 1) in ports]
    if not sites:
        problems.append("%s: no pins of ports %s" % (name, ports))
        continue
    rows = [y for _, y in sites]
    if min(rows) < y0 or max(rows) > y1:
        problems.append("%s: pins in rows %d..%d outside Y%d..%d" % (name, min(rows), max(rows), y0, y1))
    edges = set(x for x, _ in sites)
    if edges == {0} and x0 != first_column or edges != {0} and x1 != last_column:
        problems.append("%s: does not reach the edge of its pins (X%s)" % (name, sorted(edges)))

x0, y0, x1, y1 = rectangles[SRAM_REGION]
sram = [(x, y) for port, bits in pins.items() if re.fullmatch(SRAM_PINS, port) for _, x, y in bits]
if not sram:
    problems.append("no SRAM data pins")
elif y0 != first_row or x0 < min(x for x, _ in sram) or x1 > max(x for x, _ in sram):
    problems.append("%s: not at the top row under the SRAM data pins X%d..%d"
                    % (SRAM_REGION, min(x for x, _ in sram), max(x for x, _ in sram)))

if problems:
    raise FloorplanError("floorplan pins:\n  " + "\n  ".join(problems))

# -----------------------------------------------------------------------------
# Cells to regions
# -----------------------------------------------------------------------------
compiled = [(name, set(kinds), [(re.compile(pattern), pattern, factor) for pattern, factor in patterns])
            for name, _, _, _, _, kinds, patterns in REGIONS]

owner = {}
factor_of = {}
hits = collections.Counter()
ambiguous = []
predecessor = {}
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind == "TRELLIS_COMB":
        for port_name, port in cell.ports:
            if port_name == "FCI" and port.net is not None and port.net.driver.cell is not None:
                predecessor[name] = port.net.driver.cell.name
    if kind not in ALL or name.startswith("$"):
        continue
    found = []
    for region, kinds, patterns in compiled:
        if kind not in kinds:
            continue
        for regex, pattern, factor in patterns:
            if regex.match(name):
                found.append((region, pattern, factor))
                break
    if len(found) > 1:
        ambiguous.append("%s: %s" % (name, ", ".join(region for region, _, _ in found)))
    elif found:
        region, pattern, factor = found[0]
        owner[name] = region
        factor_of[name] = factor
        hits[(region, pattern)] += 1

if ambiguous:
    raise FloorplanError("cells matched by two regions:\n  " + "\n  ".join(ambiguous[:20]))

unmatched = ["%s: %s" % (region, pattern) for region, _, patterns in compiled
             for _, pattern, _ in patterns if not hits[(region, pattern)]]
if unmatched:
    raise FloorplanError("patterns that match no cell:\n  " + "\n  ".join(unmatched))

# Carry chain cells made by the packer follow the chain they belong to
successor = {}
for name, previous in predecessor.items():
    successor.setdefault(previous, name)
chained = 0
for name, cell in ctx.cells:
    if not name.startswith("$nextpnr_CCU2C") or str(cell.type) != "TRELLIS_COMB":
        continue
    for links in (predecessor, successor):
        step, seen = name, set()
        while step in links and step not in seen and step.startswith("$"):
            seen.add(step)
            step = links[step]
        if step in owner:
            owner[name] = owner[step]
            factor_of[name] = factor_of[step]
            chained += 1
            break

# -----------------------------------------------------------------------------
# Capacity
# -----------------------------------------------------------------------------
need = collections.defaultdict(collections.Counter)
count = collections.defaultdict(collections.Counter)
for name, region in owner.items():
    kind = str(ctx.cells[name].type)
    need[region][kind] += factor_of[name]
    count[region][kind] += 1

report = []
for name, x0, y0, x1, y1, kinds, _ in REGIONS:
    inside = bels_in(x0, y0, x1, y1)
    fills = {}
    if "TRELLIS_COMB" in kinds:
        fills["LUT"] = need[name]["TRELLIS_COMB"] / inside["TRELLIS_COMB"]
        fills["FF"] = need[name]["TRELLIS_FF"] / inside["TRELLIS_FF"]
        fills["RAMW"] = need[name]["TRELLIS_RAMW"] / inside["TRELLIS_RAMW"]
    if "DP16KD" in kinds:
        fills["BRAM"] = need[name]["DP16KD"] / inside["DP16KD"]
    for resource, fill in fills.items():
        limit = BRAM_FILL if resource == "BRAM" else LOGIC_FILL
        if fill > limit:
            problems.append("%s: %s fill %.0f%% above %.0f%%" % (name, resource, 100 * fill, 100 * limit))
    report.append((name, x0, y0, x1, y1, count[name], inside, fills))

log_lines = ["floorplan: %-16s %-19s %7s %7s %5s %4s %6s %6s %6s" %
             ("region", "tiles", "LUT", "FF", "RAMW", "BRAM", "LUT%", "FF%", "BRAM%")]
for name, x0, y0, x1, y1, counts, inside, fills in report:
    log_lines.append("floorplan: %-16s X%3d..%3d Y%2d..%2d %7d %7d %5d %4d %6s %6s %6s" % (
        name, x0, x1, y0, y1, counts["TRELLIS_COMB"], counts["TRELLIS_FF"], counts["TRELLIS_RAMW"],
        counts["DP16KD"],
        "%.0f" % (100 * fills["LUT"]) if "LUT" in fills else "-",
        "%.0f" % (100 * fills["FF"]) if "FF" in fills else "-",
        "%.0f" % (100 * fills["BRAM"]) if "BRAM" in fills else "-"))

outside = collections.Counter()
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in ALL and name not in owner:
        outside[kind] += 1
fenced = [name for name, region in owner.items() if str(ctx.cells[name].type) in FENCED]
log_lines.append("floorplan: %d cells sized in regions (%d packer carry cells by their chains), %d fenced (%s)"
                 % (len(owner), chained, len(fenced), ", ".join(FENCED)))
log_lines.append("floorplan: outside every region %s"
                 % ", ".join("%s %d" % (kind, outside[kind]) for kind in ALL))
print("\n".join(log_lines))

if problems:
    raise FloorplanError("floorplan capacity:\n  " + "\n  ".join(problems))

# -----------------------------------------------------------------------------
# Constrain
# -----------------------------------------------------------------------------
for name, x0, y0, x1, y1, _, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
for name in fenced:
    ctx.constrainCellToRegion(name, owner[name])
