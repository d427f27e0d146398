# Floorplan of castle_img on LFE5U-85F CABGA554
import os
import re

# Pins sit on the left (X 0), right (X 126), top (Y 0) and bottom (Y 95) rows.
# Slices start at X 2 and end at X 124, so the pad's nearest logic column is
# two tiles in from the edge.
REGIONS = {
    # SDRAM A on banks 7 (command, address) and 6 (DQ)
    "sdram_a": (1, 2, 16, 93),
    "capture_a": (1, 46, 6, 93),

    # SDRAM B on banks 2 (command, address) and 3 (DQ)
    "sdram_b": (110, 2, 125, 93),
    "capture_b": (120, 46, 125, 93),

    # RGMII on banks 0 (correlator) and 1 (host). The receive FIFOs need block
    # RAM row Y 22, the first below the top edge.
    "mac_corr": (6, 1, 68, 24),
    "mac_host": (60, 1, 120, 24),

    # Packet engine by the correlator port, bridge and image output by the host port
    "eth_corr": (1, 1, 66, 30),
    "eth_host": (58, 1, 125, 30),

    # Ingest and FFT share the upper multiplier rows (Y 10, 34) and block RAM row Y 22
    "ingest": (1, 4, 66, 50),
    "fft": (58, 4, 125, 50),

    # Tile scheduler, crossbar and readout in the middle of the lanes
    "grid_hub": (28, 34, 98, 82),
}

# Give each pair of gridder lanes a column slice over the lower half, with
# three columns of overlap on each side. The slices must reach Y 32 because
# the 48 lane multipliers do not fit in row Y 58 alone.
LANE_PAIRS = 8
for pair in range(LANE_PAIRS):
    left = 1 + (125 * pair) // LANE_PAIRS
    right = (125 * (pair + 1)) // LANE_PAIRS
    REGIONS["lanes%d" % pair] = (max(1, left - 3), 32, min(125, right + 3), 93)

# Units by cell name prefix, longest first
UNITS = [
    ("u_core.u_sdram.u_capture_a.", "capture_a"),
    ("u_core.u_sdram.u_capture_b.", "capture_b"),
    ("u_core.u_sdram.u_ctrl_a.", "sdram_a"),
    ("u_core.u_sdram.u_ctrl_b.", "sdram_b"),
    ("u_core.u_eth.u_corr_rgmii_rx.", "mac_corr"),
    ("u_core.u_eth.u_corr_rgmii_tx.", "mac_corr"),
    ("u_core.u_eth.u_core.u_corr_mac_rx.", "mac_corr"),
    ("u_core.u_eth.u_host_rgmii_rx.", "mac_host"),
    ("u_core.u_eth.u_host_rgmii_tx.", "mac_host"),
    ("u_core.u_eth.u_core.u_host_mac_rx.", "mac_host"),
    ("u_core.u_eth.u_core.u_host_mac_tx.", "mac_host"),
    ("u_core.u_eth.u_core.u_engine.", "eth_corr"),
    ("u_core.u_eth.u_core.u_bridge.", "eth_host"),
    ("u_core.u_eth.u_core.u_image_output.", "eth_host"),
    ("u_core.u_ingest.", "ingest"),
    ("u_core.u_fft.", "fft"),
    ("u_core.u_grid.scheduler.", "grid_hub"),
    ("u_core.u_grid.readout.", "grid_hub"),
]
for lane in range(16):
    UNITS.append(("u_core.u_grid.lane[%d]." % lane, "lanes%d" % (lane // 2)))
UNITS.sort(key=lambda entry: -len(entry[0]))

# Choose how much of the floorplan to apply (FLOORPLAN_SCOPE). Every scope
# fixes the first SDRAM capture stage beside its DQ pad. The region scopes are
# slow or fail in nextpnr 0.11.1: the static placer solves without regions and
# only its legaliser honours them, and the HeAP legaliser gives up on cells
# that its solver left outside their region.
#   capture  capture registers only
#   pins     also the SDRAM controllers and MACs by their banks
#   all      also the core units
PIN_REGIONS = ("sdram_a", "capture_a", "sdram_b", "capture_b", "mac_corr", "mac_host")
SCOPE = os.environ.get("FLOORPLAN_SCOPE", "capture")
if SCOPE not in ("capture", "pins", "all"):
    raise RuntimeError("floorplan: FLOORPLAN_SCOPE must be capture, pins or all, not " + SCOPE)
if SCOPE != "all":
    kept = PIN_REGIONS if SCOPE == "pins" else ()
    REGIONS = {region: box for region, box in REGIONS.items() if region in kept}
    UNITS = [(prefix, region) for prefix, region in UNITS if region in kept]

# Capture units, whose first fabric registers behind the DQ pads are fixed
CAPTURE_PREFIXES = ("u_core.u_sdram.u_capture_a.", "u_core.u_sdram.u_capture_b.")
EDGE_COLUMNS = {0: 2, 126: 124}
FF_SLOTS = ["SLICE%s.FF%d" % (slice_name, index) for slice_name in "ABCD" for index in (0, 1)]

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")

# Fill limits per region, above which legalisation can fail
FILL_LIMIT = {"TRELLIS_COMB": 0.80, "TRELLIS_FF": 0.80, "TRELLIS_RAMW": 0.80,
              "DP16KD": 1.0, "MULT18X18D": 1.0}

# Carry chains and distributed RAMs are placed as one cluster, so every member
# must get the same region. These driver ports only feed members of a cluster.
CLUSTER_PORTS = ("FCO", "WDO", "WADO", "WCKO", "WREO")


def region_of(name):
    for prefix, region in UNITS:
        if name.startswith(prefix):
            return region
    return None


def pad_location(cell):
    # Pads are bound only when placement starts, so read the bel the LPF gave them
    bel = cell.bel
    if not bel and "BEL" in cell.attrs:
        bel = cell.attrs["BEL"]
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def inside(box, loc):
    return box[0] <= loc.x <= box[2] and box[1] <= loc.y <= box[3]


# Fix the fabric register behind each DQ input register in the slice column
# next to its pad, so that the long wire of the read path starts from a
# flip-flop and not from the I/O cell. nextpnr runs this file with --pre-place,
# so ctx holds the packed design with its pads and I/O cells on their bels.
print("floorplan: scope %s, %d cells" % (SCOPE, len(ctx.cells)))
edge_flip_flops = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF" and ctx.getBelLocation(bel).x in (EDGE_COLUMNS[0], EDGE_COLUMNS[126]):
        edge_flip_flops.add(bel)
anchored_names = set()
anchored = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not name.startswith(CAPTURE_PREFIXES) or cell.bel:
        continue
    pad = None
    for port_name, port in cell.ports:
        driver = port.net.driver.cell if port_name in ("M", "DI") and port.net is not None else None
        if driver is not None and driver.type in ("TRELLIS_IO", "IOLOGIC"):
            pad = pad_location(driver)
    if pad is None or pad[0] not in EDGE_COLUMNS:
        continue

    # Take the pad's own row, or the nearest row with slices where it has none
    column = EDGE_COLUMNS[pad[0]]
    choices = ["X%d/Y%d/%s" % (column, pad[1] + offset, slot) for offset in (0, 1, -1, 2, -2) for slot in FF_SLOTS]
    free = [bel for bel in choices if bel in edge_flip_flops]
    if not free:
        raise RuntimeError("floorplan: no free flip-flop beside the pad of %s" % name)
    cell.setAttr("BEL", free[0])
    edge_flip_flops.discard(free[0])
    anchored_names.add(name)
    anchored += 1
print("floorplan: %d capture registers fixed beside their pads" % anchored)
if anchored != 64:
    raise RuntimeError("floorplan: %d capture registers fixed, 64 expected" % anchored)


def constrain_regions():
    # Assign cells to regions by name
    wanted = {}
    kinds = {}
    for name, cell in ctx.cells:
        kinds[name] = cell.type
        if cell.type in PLACED_TYPES and not cell.bel and name not in anchored_names:
            region = region_of(name)
            if region is not None:
                wanted[name] = region

    # Join cluster members through their dedicated nets
    parent = {}

    def find(name):
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None or not driver.port.startswith(CLUSTER_PORTS):
            continue
        source = find(driver.cell.name)
        for user in net.users:
            target = find(user.cell.name)
            if target != source:
                parent[target] = source

    # Give a cluster its members' region only when they agree
    members = {}
    for name in parent:
        members.setdefault(find(name), []).append(name)
    split = 0
    for root, group in members.items():
        regions = {wanted[name] for name in group if name in wanted}
        if len(regions) == 1:
            region = regions.pop()
            for name in group:
                if kinds[name] in PLACED_TYPES:
                    wanted[name] = region
        elif regions:
            split += 1
            for name in group:
                wanted.pop(name, None)
    print("floorplan: %d clusters, %d left free because their members disagree" % (len(members), split))

    # Count bels per region
    capacity = {region: {kind: 0 for kind in PLACED_TYPES} for region in REGIONS}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in PLACED_TYPES:
            continue
        loc = ctx.getBelLocation(bel)
        for region, box in REGIONS.items():
            if inside(box, loc):
                capacity[region][kind] += 1

    # Check fill before anything is constrained
    demand = {region: {kind: 0 for kind in PLACED_TYPES} for region in REGIONS}
    for name, region in wanted.items():
        demand[region][kinds[name]] += 1
    overfull = []
    for region in sorted(REGIONS):
        figures = []
        for kind in PLACED_TYPES:
            used, available = demand[region][kind], capacity[region][kind]
            if used:
                figures.append("%s %d/%d" % (kind, used, available))
                if used > FILL_LIMIT[kind] * available:
                    overfull.append("%s %s" % (region, kind))
        print("floorplan: %-10s %s %s" % (region, REGIONS[region], ", ".join(figures)))
    if overfull:
        raise RuntimeError("floorplan: regions too full to place: " + ", ".join(overfull))

    # Create regions and constrain cells
    for region, box in REGIONS.items():
        ctx.createRectangularRegion(region, *box)
    for name, region in wanted.items():
        ctx.constrainCellToRegion(name, region)
    print("floorplan: %d of %d cells constrained to %d regions" % (len(wanted), len(ctx.cells), len(REGIONS)))


if REGIONS:
    constrain_regions()
