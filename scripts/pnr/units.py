# Top-level units of castle_img by cell name
import json
import re

# Name prefixes, most specific first
PREFIXES = [
    ("u_core.u_grid.lane[", "gridder lanes"),
    ("u_core.u_grid.", "scheduler and readout"),
    ("u_core.u_fft.", "FFT"),
    ("u_core.u_ingest_cfg_fifo.", "ingest"),
    ("u_core.u_ingest_resp_fifo.", "ingest"),
    ("u_core.u_ingest.", "ingest"),
    ("u_core.u_sdram.", "SDRAM"),
    ("u_core.u_eth.", "Ethernet"),
    ("u_core.", "core glue"),
]
UNITS = list(dict.fromkeys(unit for _, unit in PREFIXES))

# Nets above this fanout say nothing about where a cell belongs
VOTE_FANOUT = 16


def unit_by_name(name):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def load_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = list(design["modules"].values())
    tops = [module for module in modules if "top" in module.get("attributes", {})]
    return max(tops or modules, key=lambda module: len(module.get("cells", {})))["cells"]


def attribute(cells, rounds=3):
    """Give every cell a unit, by name first and then by a vote of its neighbours."""
    units = {name: unit_by_name(name) for name in cells}
    by_name = sum(1 for unit in units.values() if unit)

    # Map each net bit to the cells on it
    members = {}
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    members.setdefault(bit, []).append(name)
    neighbours = {name: set() for name in cells}
    for bit, names in members.items():
        if 1 < len(names) <= VOTE_FANOUT:
            for name in names:
                neighbours[name].update(names)

    # Let unnamed cells take the most common unit around them
    for _ in range(rounds):
        updates = {}
        for name, unit in units.items():
            if unit:
                continue
            votes = {}
            for other in neighbours[name]:
                if units.get(other):
                    votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                updates[name] = max(sorted(votes), key=votes.get)
        if not updates:
            break
        units.update(updates)
    by_vote = sum(1 for unit in units.values() if unit) - by_name
    for name in units:
        units[name] = units[name] or "unattributed"
    return units, by_name, by_vote


def tile_of(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None
