# nextpnr --pre-place script for the full image
import collections
import re

# device grid
sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD", "TRELLIS_COMB"):
        location = ctx.getBelLocation(bel)
        sites[kind].append((location.y, location.x, location.z, str(bel)))

multiplier_rows = sorted({y for y, _, _, _ in sites["MULT18X18D"]})
ram_rows = sorted({y for y, _, _, _ in sites["DP16KD"]})
left = min(x for _, x, _, _ in sites["TRELLIS_COMB"])
right = max(x for _, x, _, _ in sites["TRELLIS_COMB"])
print(f"floorplan: multiplier rows {multiplier_rows}, ram rows {ram_rows}, logic columns {left} to {right}")
if len(multiplier_rows) != 3 or len(ram_rows) != 4:
    raise RuntimeError("floorplan: expected three multiplier rows and four ram rows")
if not multiplier_rows[0] < ram_rows[0] < multiplier_rows[1] < ram_rows[1] < multiplier_rows[2] < ram_rows[2]:
    raise RuntimeError("floorplan: multiplier and ram rows are not interleaved")


def row_sites(kind, y):
    return [(x, name) for row, x, _, name in sorted(sites[kind]) if row == y]


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
hard_blocks = {name: cell.type for name, cell in cells.items() if cell.type in ("MULT18X18D", "DP16KD")}
bound = set()


def cell_named(pattern, kind):
    found = [name for name, cell_type in hard_blocks.items() if cell_type == kind and re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise RuntimeError(f"floorplan: {len(found)} {kind} cells match {pattern}")
    return found[0]


def bind(name, bel):
    ctx.bindBel(bel, cells[name], STRENGTH_USER)
    bound.add(name)


class RamRow:
    def __init__(self, y):
        self.y = y
        self.free = row_sites("DP16KD", y)

    def take(self, name, target_x):
        if not self.free:
            raise RuntimeError(f"floorplan: ram row {self.y} is full")
        site = min(self.free, key=lambda s: (abs(s[0] - target_x), s[0]))
        self.free.remove(site)
        bind(name, site[1])


ram_row = {y: RamRow(y) for y in ram_rows}

# Element k of every lane sits in the same column, so each tile word bit runs
# straight down from the tile buffer to all three lanes. Elements 0 to 17 take
# the left half of the row and 18 to 35 the right half, and the output unit
# takes the pair nearest the middle with two free pairs on either side, which
# keep the element logic out of about 27 columns. Among evenly spread elements
# the unit's 3,100 logic cells packed at up to 99 % of the sites, where the
# router left its last overuse. The units of lanes 0 and 1 settle in those
# columns. Lane 2's unit settles left of them, beside lane 2's left elements,
# because the front end holds the middle of its band.
ELEMENTS = 36
UNIT_GAP = 2
middle = (left + right) / 2
element_x = []
unit_x = {}
for lane in range(3):
    row = row_sites("MULT18X18D", multiplier_rows[lane])
    pairs = [row[index:index + 2] for index in range(0, len(row), 2)]
    unit_pair = min(range(len(pairs)), key=lambda i: abs((pairs[i][0][0] + pairs[i][1][0]) / 2 - middle))
    halves = (sum(pairs[:unit_pair - UNIT_GAP], []), sum(pairs[unit_pair + UNIT_GAP + 1:], []))
    for element in range(ELEMENTS):
        half = halves[element * 2 // ELEMENTS]
        place = element % (ELEMENTS // 2)
        x, bel = half[round(place * (len(half) - 1) / (ELEMENTS // 2 - 1))]
        bind(cell_named(rf"subsystem\.back\.slice\[{lane}\]\.multiplier\.element\[{element}\]\..*", "MULT18X18D"), bel)
        if lane == 0:
            element_x.append(x)
    for site, suffix in zip(pairs[unit_pair], ("A9", "B9")):
        bind(cell_named(rf"subsystem\.back\.slice\[{lane}\]\.unit\.scale_MULT18X18D_{suffix}", "MULT18X18D"), site[1])
    unit_x[lane] = pairs[unit_pair][0][0]
print(f"floorplan: elements in columns {element_x[0]} to {element_x[17]} and {element_x[18]} to {element_x[35]}, "
      f"output units in column {unit_x[0]}")

# weight bank m beside elements 2m and 2m + 1 of its lane
weight_row = {0: ram_row[ram_rows[0]], 1: ram_row[ram_rows[0]], 2: ram_row[ram_rows[2]]}
for bank in range(18):
    target = (element_x[2 * bank] + element_x[2 * bank + 1]) / 2
    for lane in range(3):
        weight_row[lane].take(
            cell_named(rf"subsystem\.back\.buffer\.lane\[{lane}\]\.bank\[{bank}\]\.ram\..*", "DP16KD"), target)

# Parameters and output bank beside the output unit. Those of lane 1 take the
# row below its multipliers. In row 22 they would meet those of lane 0 and
# pull both units to one spot.
unit_row = {0: weight_row[0], 1: ram_row[ram_rows[1]], 2: weight_row[2]}
for lane in range(3):
    for name in sorted(hard_blocks):
        if name.startswith(f"subsystem.back.buffer.lane[{lane}].parameters."):
            unit_row[lane].take(name, unit_x[lane])
    unit_row[lane].take(cell_named(rf"subsystem\.back\.slice\[{lane}\]\.unit\.bank\..*", "DP16KD"), unit_x[lane])

# Interface FIFO RAMs go to the row ends beside their pins and pull the
# interface logic to the edges. Region constraints would do the same, but the
# static placer spreads without them and its legaliser then takes far too long.
# They are bound before the tile buffer, which would otherwise take the end
# sites of row 46 and leave the SDRAM write FIFO among its slices, where one
# read of its RAM routed in 5.55 ns of the 10 ns SDRAM cycle.
for name in sorted(hard_blocks):
    if name.startswith(("subsystem.memory.write_fifo.", "subsystem.memory.return_fifo.")):
        ram_row[ram_rows[1]].take(name, left)
    elif name.startswith("subsystem.host.result_fifo."):
        ram_row[ram_rows[2]].take(name, right)

# tile buffer slice s above the elements of its 36 bits
for slice_index in range(16):
    target = element_x[min(ELEMENTS - 1, (36 * slice_index + 18) // 16)]
    for half in ("even", "odd"):
        ram_row[ram_rows[1]].take(
            cell_named(rf"subsystem\.front\.buffer\.g_slice\[{slice_index}\]\.{half}_ram\..*", "DP16KD"), target)

# feature banks in the middle of the last row
bank_names = sorted((name for name in hard_blocks if name.startswith("subsystem.front.banks.g_bank")),
                    key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
pitch = (right - left) / len(row_sites("DP16KD", ram_rows[3]))
for index, name in enumerate(bank_names):
    ram_row[ram_rows[3]].take(name, middle + (index - len(bank_names) / 2) * pitch)

# The trace RAMs go to the right end of the last row. They pull the control
# block out of the band between the tile buffer and lane 2, which the first
# bound placements left as the last congested area.
for name in sorted(hard_blocks):
    if name.startswith("subsystem.control.trace."):
        ram_row[ram_rows[3]].take(name, right)

print(f"floorplan: {len(bound)} multipliers and block rams bound")
for y in ram_rows:
    print(f"floorplan: ram row {y} has {len(ram_row[y].free)} free sites")

# The reset synchronizers of the SDRAM clock otherwise settle beside the reset
# control in the middle of the die, and their outputs then cross it within one
# 10 ns SDRAM cycle. A region beside the SDRAM logic holds the flops of the two
# synchronizer instances of that clock, found by the instance path synthesis
# records on each flop, so a renamed net cannot change the set.
SDRAM_SYNCHRONIZERS = {"subsystem.resets.sdram_reset": 2, "subsystem.resets.quiesce_to_sdram": 2}


def scope_of(cell):
    try:
        return str(cell.attrs["scopename"]).replace(" ", ".")
    except (KeyError, IndexError):
        return None


sdram_box = (left, ram_rows[1] - 8, left + 14, ram_rows[1] + 8)
ctx.createRectangularRegion("sdram_resets", *sdram_box)
held = collections.Counter()
for name, cell in cells.items():
    scope = scope_of(cell)
    if cell.type == "TRELLIS_FF" and scope in SDRAM_SYNCHRONIZERS:
        ctx.constrainCellToRegion(name, "sdram_resets")
        held[scope] += 1
if held != SDRAM_SYNCHRONIZERS:
    raise RuntimeError(f"floorplan: sdram synchronizer flops {dict(held)}, expected {SDRAM_SYNCHRONIZERS}")
print(f"floorplan: {sum(held.values())} sdram synchronizer flops held in columns {sdram_box[0]} to {sdram_box[2]}, "
      f"rows {sdram_box[1]} to {sdram_box[3]}")

# The receiving ends of the links from the DMA channels settle half way
# between the channels and the bridge, so the bridge's arbitration, which
# reads the four buffer heads and pops one of them in the same cycle, crosses
# the die twice. A region beside the bridge holds the receiving flops and
# buffers of every bridge link, found by the names that synthesis gives them
# after the receiver's registers, and the arbitration follows them.
BRIDGE_LINKS = ("input_request_link", "weight_request_link", "output_request_link", "host_request_link",
                "output_write_link", "host_write_link")
RECEIVER_NAMES = ("enter_data", "enter_valid", "head_data", "head_valid", "buffer", "read_pointer",
                  "write_pointer", "stored", "credit_leave")
receiver_cell = re.compile(r"subsystem\.(%s)\.(%s)(?![a-z])" % ("|".join(BRIDGE_LINKS), "|".join(RECEIVER_NAMES)))

bridge_box = (left, ram_rows[1] - 12, left + 32, ram_rows[1] + 14)
ctx.createRectangularRegion("bridge_links", *bridge_box)
receivers = collections.Counter()
for name, cell in cells.items():
    found = receiver_cell.match(name)
    if found and cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        ctx.constrainCellToRegion(name, "bridge_links")
        receivers[found.group(1)] += 1
missing = [link for link in BRIDGE_LINKS if receivers[link] == 0]
if missing:
    raise RuntimeError(f"floorplan: no receiving cells found for {missing}")
print(f"floorplan: {sum(receivers.values())} receiving cells of the bridge links held in columns "
      f"{bridge_box[0]} to {bridge_box[2]}, rows {bridge_box[1]} to {bridge_box[3]}: {dict(receivers)}")

# The control block otherwise settles between the host interface and the
# trace RAMs, across the band of lane 2's weight banks, where its descriptor
# registers and the weight read buses meet and the router leaves its last
# overuse. A region below that band holds the flops of the control block,
# found by the instance path on each flop, and its logic follows them.
bottom = max(y for y, _, _, _ in sites["TRELLIS_COMB"])
control_box = (right - 32, ram_rows[2] + 4, right, bottom)
ctx.createRectangularRegion("control", *control_box)
control_flops = 0
for name, cell in cells.items():
    scope = scope_of(cell)
    if cell.type == "TRELLIS_FF" and scope and (scope + ".").startswith("subsystem.control."):
        ctx.constrainCellToRegion(name, "control")
        control_flops += 1
if control_flops < 2000:
    raise RuntimeError(f"floorplan: {control_flops} control block flops found, expected more than 2,000")
print(f"floorplan: {control_flops} control block flops held in columns {control_box[0]} to {control_box[2]}, "
      f"rows {control_box[1]} to {control_box[3]}")

# The slice flops that sample D on the USB capture clock sit in the four
# columns beside the data pads. The routed path from a pad to its flop enters
# the USB budget, and unplaced the flops settled up to eight columns away
# among the port logic. They are found as the flops that the data pads drive.
usb_pads = {name: cell for name, cell in cells.items()
            if cell.type == "TRELLIS_IO" and name.startswith("usb_data_")}
pad_sites = [re.fullmatch(r"X\d+/Y(\d+)/PIO[A-D]", str(cell.attrs["BEL"]) if "BEL" in cell.attrs else "")
             for cell in usb_pads.values()]
if len(usb_pads) != 8 or None in pad_sites:
    raise RuntimeError(f"floorplan: {len(usb_pads)} usb data pads, {pad_sites.count(None)} without a site")
pad_rows = [int(site.group(1)) for site in pad_sites]
usb_box = (right - 3, min(pad_rows) - 1, right, max(pad_rows) + 1)
ctx.createRectangularRegion("usb_samples", *usb_box)
samples = set()
for pad in usb_pads.values():
    net = pad.ports["O"].net
    for user in (net.users if net is not None else []):
        if user.cell.type == "TRELLIS_FF":
            ctx.constrainCellToRegion(user.cell.name, "usb_samples")
            samples.add(user.cell.name)
if len(samples) != 8:
    raise RuntimeError(f"floorplan: {len(samples)} usb data sample flops found, expected 8")
print(f"floorplan: {len(samples)} usb data sample flops held in columns {usb_box[0]} to {usb_box[2]}, "
      f"rows {usb_box[1]} to {usb_box[3]}")
