"""The top's square outline, shared by the partition and top floorplans."""

import math
import re
import sys


def read_settings(path):
    """Plain "set name value" lines, and the lines of a file that a "source" line names (from the project root)."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            source = re.match(r"^\s*source\s+(\S+)\s*$", line)
            if source:
                settings.update(read_settings(source.group(1)))
                continue
            match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                try:
                    settings[match.group(1)] = float(match.group(2))
                except ValueError:
                    settings[match.group(1)] = match.group(2)
    return settings


def lef_macro(path, name):
    """Size and pins (name to USE) of one macro of a LEF file."""
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if not body:
        sys.exit(f"floorplan: no MACRO {name} in {path}")
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups())
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = use.group(1) if use else "SIGNAL"
    return width, height, pins


def layer_pitch(path, layer):
    text = open(path).read()
    body = re.search(r"^LAYER\s+%s\b(.*?)^END\s+%s\b" % (layer, layer), text, re.S | re.M)
    return float(re.search(r"PITCH\s+([\d.]+)", body.group(1)).group(1))


def track_pitches(tech_lef):
    """The coarser pitch of each direction's two signal layers, vertical then horizontal."""
    vertical = max(layer_pitch(tech_lef, "Metal2"), layer_pitch(tech_lef, "Metal4"))
    horizontal = max(layer_pitch(tech_lef, "Metal3"), layer_pitch(tech_lef, "Metal5"))
    return vertical, horizontal


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def spine_routing_width(settings, partition_signals, vertical_pitch):
    """The spine's width for the wires at its busiest cut, on Metal2 and Metal4.

    The 12-channel block counts the signal pins of the two partitions above
    the cut. A level whose plan counts the cut's wires gives them as
    spine_cut_wires.
    """
    wires = settings.get("spine_cut_wires", 2 * partition_signals)
    return wires * vertical_pitch / (2 * settings["through_track_share"])


def logic_channel(settings, sram_pins, flop_area, horizontal_pitch, sram_width, srams=2):
    """Rows between the FIFO SRAMs for the wrappers' registers, or for their wires where these need more.

    Every functional pin's net leaves the channel at its end on Metal3 and
    Metal5. The registers wire on Metal1 and Metal2, so the through wires may
    take more of the horizontal tracks here than in the spine.
    """
    wrapper_bits = sum(1 for pin in sram_pins if re.match(r"A_(DIN|DOUT|ADDR)\[|A_(MEN|WEN|REN)$", pin))
    cells = srams * wrapper_bits * flop_area / (sram_width * settings["core_utilization"])
    wires = srams * wrapper_bits * horizontal_pitch / (2 * settings["channel_track_share"])
    rows = snap_up(max(cells, wires), settings["row_height"])
    return {"cells_um": cells, "wires_um": wires, "rows_um": rows}


def top_region_min(settings, sram_height, channel_rows):
    """The two FIFO SRAMs stacked with their pin edges facing across the logic channel."""
    halo = settings["macro_halo"]
    return halo + 2 * sram_height + 2 * halo + channel_rows


class Plan:
    """The outline for one spine width, with everything placed around the spine."""

    def __init__(self, settings, partition, sram):
        self.settings = settings
        self.part_w, self.part_h = partition
        self.sram_w, self.sram_h = sram

    def lay_out(self, spine_w, test_column_w):
        site, row = self.settings["site_width"], self.settings["row_height"]
        halo, channel = self.settings["macro_halo"], self.settings["channel_width"]
        margin = self.settings["core_margin_y"]
        part_w, part_h = self.part_w, self.part_h

        # Square to within one row: the width on the site grid, the height on the rows
        width = snap_up(2 * part_w + spine_w, site)
        height = snap_up(width, row)
        right_x = width - part_w

        # Left column from the bottom: P1, channel, P2, top region
        p1 = (0.0, margin)
        p2 = (0.0, snap_up(margin + part_h + channel, row))
        p2_top = p2[1] + part_h

        # Right column from the top: P3, channel, P0, strip, notch
        p3 = (right_x, snap_down(height - margin - part_h, row))
        p0 = (right_x, snap_down(p3[1] - channel - part_h, row))
        strip_h = round(self.settings["strip_height"] / row) * row
        notch_top = snap_down(p0[1] - halo - strip_h - margin, row)

        # FIFO SRAMs face each other across the logic channel, pins inward. The
        # region is sized with a halo below the lower SRAM, but it stands
        # closer, and the channel takes the difference.
        sram_x = snap_up(test_column_w, site)
        fifo_lower = (sram_x, snap_up(p2_top + self.settings["fifo_back_gap"], row))
        fifo_upper = (sram_x, snap_down(height - margin - self.sram_h, row))

        self.width, self.height = width, height
        self.die = [(0.0, 0.0), (right_x, 0.0), (right_x, notch_top),
                    (width, notch_top), (width, height), (0.0, height)]
        self.core = [(0.0, margin), (right_x, margin), (right_x, notch_top + margin),
                     (width, notch_top + margin), (width, height - margin), (0.0, height - margin)]
        self.notch = (right_x, 0.0, width, notch_top)
        self.partitions = {0: (*p0, "R0"), 1: (*p1, "MY"), 2: (*p2, "MY"), 3: (*p3, "R0")}
        self.fifos = {0: (*fifo_lower, "MX"), 1: (*fifo_upper, "R0")}
        self.channels = [(0.0, p1[1] + part_h, part_w, p2[1]), (right_x, p0[1] + part_h, width, p3[1])]
        self.top_region = (0.0, p2_top, part_w, height - margin)
        self.spine = (part_w, margin, right_x, height - margin)
        self.strip = (right_x, notch_top + margin, width, p0[1] - halo)
        self.logic_channel = (sram_x, fifo_lower[1] + self.sram_h, sram_x + self.sram_w, fifo_upper[1])
        return self

    def fence_adc_column(self, bits, flop_area, buffer_area):
        """Rows along the notch's left edge that hold the port registers of the channels entering there.

        The width holds the registers at the target utilization. A register
        with its port buffer is about as wide as that column at 12 channels,
        so each row takes one, and where the rows are fewer than the registers
        the column widens to take more of them side by side.
        """
        site, row = self.settings["site_width"], self.settings["row_height"]
        y0, y1 = self.core[0][1], self.notch[3]
        width = snap_up(bits * flop_area / self.settings["core_utilization"] / (y1 - y0), site)
        register_width = (flop_area + buffer_area) / row
        rows = math.floor((y1 - y0) / row + 1e-9)
        if max(math.floor(width / register_width), 1) * rows < bits:
            width = snap_up(math.ceil(bits / rows) * register_width, site)
        self.adc_column = (self.notch[0] - width, y0, self.notch[0], y1)

    def route_channels(self, area):
        """Blockages that leave the spine and the strip to their wires.

        The spine keeps a column of rows along each partition edge, for repeaters, clock buffers and the
        diodes at the partition pins, and its upper end stays open beside the top region, which the top's
        logic shares. That opening grows a row at a time until the own regions hold the given area at the
        target utilization. The strip keeps the rows nearest the notch for the port registers.
        """
        row = self.settings["row_height"]
        halo, margin = self.settings["macro_halo"], self.settings["core_margin_y"]
        column = self.settings["spine_column_min"]
        left = self.part_w + halo + column
        right = self.notch[0] - halo - column
        bottom = margin
        strip_rows = self.strip[1] + self.settings["strip_register_rows"] * row
        strip_channel = (self.strip[0], strip_rows, self.strip[2], self.strip[3])
        top = self.height - margin
        while True:
            channels = [(left, self.adc_column[3], right, top),
                        (left, bottom, min(right, self.adc_column[0]), self.adc_column[3]),
                        strip_channel]
            if area / self.own_area(channels) <= self.settings["core_utilization"] or top <= self.top_region[1]:
                break
            top -= row
        self.spine_column = column
        self.spine_opening = self.height - margin - top
        spine_x0, spine_x1 = self.spine[0], self.notch[0] - halo
        self.regions = {
            "top_region": [self.top_region, (spine_x0, top, spine_x1, self.height - margin)],
            "spine_columns": [(self.part_w + halo, bottom, left, top),
                              (right, self.adc_column[3], self.notch[0] - halo, top)],
            "strip_rows": [(self.strip[0], self.strip[1], self.strip[2], strip_rows)],
            "adc_column": [self.adc_column],
        }
        return channels

    def top_region_height(self):
        return self.top_region[3] - self.top_region[1]

    def partition_box(self, index):
        x, y, _ = self.partitions[index]
        return (x, y, x + self.part_w, y + self.part_h)

    def own_area(self, route_channels=()):
        """Top region, spine and strip: the core less the channels and the partitions with their halos."""
        margin = self.settings["core_margin_y"]
        notch = (self.notch[0], 0.0, self.notch[2], self.notch[3] + margin)
        taken = [notch, (0.0, 0.0, self.width, margin), (0.0, self.height - margin, self.width, self.height)]
        taken += self.channels + list(route_channels)
        taken += [grow(self.partition_box(i), self.settings["macro_halo"]) for i in self.partitions]
        clipped = [(max(b[0], 0.0), max(b[1], 0.0), min(b[2], self.width), min(b[3], self.height)) for b in taken]
        return self.width * self.height - union_area(clipped)

    def outline_area(self):
        notch = (self.notch[2] - self.notch[0]) * (self.notch[3] - self.notch[1])
        return self.width * self.height - notch
