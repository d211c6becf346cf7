# Jasper-ROP reference model

from fractions import Fraction
from functools import lru_cache

# Registers
REG_ID = 0x00
REG_STATUS = 0x01
REG_BLEND = 0x02
REG_DEPTH = 0x03
REG_STENCIL_OP = 0x04
REG_CLEAR_COLOR_RG = 0x05
REG_CLEAR_COLOR_BA = 0x06
REG_CLEAR_DEPTH = 0x07
REG_COLOR_BASE = 0x08
REG_DEPTH_BASE = 0x09
REG_COLOR_STATUS_BASE = 0x0A
REG_DEPTH_STATUS_BASE = 0x0B
REG_PITCH = 0x0C
REG_TILE_COUNT = 0x0D
REG_COMMAND = 0x10
REG_PERF_CTRL = 0x11
REG_PERF_CYCLES = 0x12
REG_PERF_QUADS = 0x13
REG_PERF_FRAGMENTS = 0x14
REG_PERF_DEPTH = 0x18

ID_VALUE = 0x524F5031

REGISTER_MASKS = {
    REG_BLEND: 0x1FFF,
    REG_DEPTH: 0x1FFFFFF,
    REG_STENCIL_OP: 0x1FF,
    REG_CLEAR_COLOR_RG: 0xFFFFFFFF,
    REG_CLEAR_COLOR_BA: 0xFFFFFFFF,
    REG_CLEAR_DEPTH: 0xFFFFFFFF,
    REG_COLOR_BASE: 0xFFFFFFFF,
    REG_DEPTH_BASE: 0xFFFFFFFF,
    REG_COLOR_STATUS_BASE: 0xFFFFFFFF,
    REG_DEPTH_STATUS_BASE: 0xFFFFFFFF,
    REG_PITCH: 0xFFF,
    REG_TILE_COUNT: 0x1FFFF,
    REG_PERF_CTRL: 0x1,
}

SURFACE_BASE_REGISTERS = (REG_COLOR_BASE, REG_DEPTH_BASE, REG_COLOR_STATUS_BASE,
                          REG_DEPTH_STATUS_BASE, REG_PITCH)

COMMAND_FLUSH = 1
COMMAND_CLEAR_COLOR = 2
COMMAND_CLEAR_DEPTH = 3

CLEARED = 0
COMPRESSED = 1
EXPANDED = 2

COLOR = 0
DEPTH = 1

COLOR_TILE_LINES = 17
DEPTH_TILE_LINES = 8
TILES_PER_STATUS_LINE = 512

DITHER = (32, 160, 224, 96)

LINE_MASK = (1 << 1024) - 1
WORD_MASK = (1 << 128) - 1
COLOR_MASK = (1 << 64) - 1


class Ambiguous(Exception):
    """The specification leaves the outcome of this step open."""


# FP16 arithmetic

def canonical(bits):
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0:
        return 0
    if exponent == 0x1F:
        if mantissa:
            return 0
        return (bits & 0x8000) | 0x7BFF
    return bits


def value(bits):
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction(1024 + mantissa) * Fraction(2) ** (exponent - 25)
    if bits & 0x8000:
        return -magnitude
    return magnitude


def round_half_even(number):
    quotient, remainder = divmod(number.numerator, number.denominator)
    twice = 2 * remainder
    if twice > number.denominator:
        return quotient + 1
    if twice == number.denominator and quotient & 1:
        return quotient + 1
    return quotient


def round_fp16(number):
    if number == 0:
        return 0
    sign = 0x8000 if number < 0 else 0
    magnitude = abs(number)

    # Find the exponent with 2^e <= magnitude < 2^(e+1)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1

    # Round to 11 significant bits
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - 10))
    if significand == 2048:
        significand = 1024
        exponent += 1

    # Saturate and flush
    if exponent > 15:
        return sign | 0x7BFF
    if exponent < -14:
        return 0
    return sign | ((exponent + 15) << 10) | (significand - 1024)


def channel(color, index):
    return (color >> (16 * index)) & 0xFFFF


def pack_color(channels):
    result = 0
    for index, bits in enumerate(channels):
        result |= (bits & 0xFFFF) << (16 * index)
    return result


def canonical_color(color):
    return pack_color([canonical(channel(color, index)) for index in range(4)])


# Blend

def blend_factor(code, source, destination, index):
    if code == 0:
        return Fraction(0)
    if code == 1:
        return Fraction(1)
    if code == 2:
        return value(source[index])
    if code == 3:
        return value(round_fp16(1 - value(source[index])))
    if code == 4:
        return value(source[3])
    if code == 5:
        return value(round_fp16(1 - value(source[3])))
    if code == 6:
        return value(destination[index])
    if code == 7:
        return value(round_fp16(1 - value(destination[index])))
    if code == 8:
        return value(destination[3])
    if code == 9:
        return value(round_fp16(1 - value(destination[3])))
    return Fraction(0)


@lru_cache(maxsize=1 << 16)
def blend_color(source_color, destination_color, blend):
    """Blend one canonical source color into one stored sample color."""
    enable = blend & 1
    source_factor = (blend >> 1) & 0xF
    destination_factor = (blend >> 5) & 0xF
    equation = (blend >> 9) & 0x7
    source = [canonical(channel(source_color, index)) for index in range(4)]
    if not enable:
        return pack_color(source)
    destination = [canonical(channel(destination_color, index)) for index in range(4)]
    result = []
    for index in range(4):
        source_value = value(source[index])
        destination_value = value(destination[index])
        if equation == 3:
            result.append(source[index] if source_value <= destination_value else destination[index])
            continue
        if equation == 4:
            result.append(source[index] if source_value >= destination_value else destination[index])
            continue
        source_term = value(round_fp16(
            source_value * blend_factor(source_factor, source, destination, index)))
        destination_term = value(round_fp16(
            destination_value * blend_factor(destination_factor, source, destination, index)))
        if equation == 1:
            result.append(round_fp16(source_term - destination_term))
        elif equation == 2:
            result.append(round_fp16(destination_term - source_term))
        else:
            result.append(round_fp16(source_term + destination_term))
    return pack_color(result)


def destination_independent(blend):
    """Return True, False, or None where the rule for returning to one color is open."""
    enable = blend & 1
    source_factor = (blend >> 1) & 0xF
    destination_factor = (blend >> 5) & 0xF
    equation = (blend >> 9) & 0x7
    if not enable:
        return True
    if source_factor >= 10 or destination_factor >= 10 or equation >= 5:
        return None
    return equation in (0, 1, 2) and destination_factor == 0 and source_factor <= 5


# Coverage, depth and stencil

def alpha_coverage(alpha_bits, pixel):
    alpha = value(canonical(alpha_bits))
    if alpha < 0:
        alpha8 = 0
    else:
        alpha8 = min(256, (256 * alpha.numerator) // alpha.denominator)
    count = (4 * alpha8 + DITHER[pixel]) >> 8
    return (1 << count) - 1


def compare(function, left, right):
    return (False, left < right, left == right, left <= right,
            left > right, left != right, left >= right, True)[function]


def stencil_op(op, old, reference):
    if op == 0:
        return old
    if op == 1:
        return 0
    if op == 2:
        return reference
    if op == 3:
        return min(255, old + 1)
    if op == 4:
        return max(0, old - 1)
    if op == 5:
        return ~old & 0xFF
    if op == 6:
        return (old + 1) & 0xFF
    return (old - 1) & 0xFF


# Quad layout

def make_quad(colors, depths, stencils, coverages, qx, qy):
    bits = 0
    for pixel in range(4):
        bits |= (colors[pixel] & COLOR_MASK) << (64 * pixel)
        word = (depths[pixel] & 0xFFFFFF) | ((stencils[pixel] & 0xFF) << 24)
        bits |= word << (256 + 32 * pixel)
        bits |= (coverages[pixel] & 0xF) << (384 + 4 * pixel)
    bits |= (qx & 0xFFF) << 400
    bits |= (qy & 0xFFF) << 412
    return bits


def split_quad(bits):
    pixels = []
    for pixel in range(4):
        word = (bits >> (256 + 32 * pixel)) & 0xFFFFFFFF
        pixels.append({
            "color": (bits >> (64 * pixel)) & COLOR_MASK,
            "depth": word & 0xFFFFFF,
            "stencil": word >> 24,
            "coverage": (bits >> (384 + 4 * pixel)) & 0xF,
        })
    qx = (bits >> 400) & 0xFFF
    qy = (bits >> 412) & 0xFFF
    return pixels, qx, qy


def slice_of(qx, qy):
    return ((qx >> 2) + 2 * (qy >> 2)) % 4


def get_field(line, offset, width):
    return (line >> offset) & ((1 << width) - 1)


def set_field(line, offset, width, field):
    mask = ((1 << width) - 1) << offset
    return (line & ~mask) | ((field << offset) & mask)


class TileRecord:
    """What the model knows of one tile beyond its L2 lines."""

    def __init__(self, surface, status_line, status_index, first_line, raw_state):
        self.surface = surface
        self.status_line = status_line
        self.status_index = status_index
        self.first_line = first_line
        self.raw_state = raw_state
        self.modified = False
        self.dirty = False
        self.touched = False
        self.cleared_touch = False
        self.poisoned = False


class RopModel:
    """Final L2 image of Jasper-ROP for a sequence of register writes and quads."""

    def __init__(self):
        self.lines = {}
        self.tiles = {}
        self.registers = {}
        self.statistics = {}
        self.reset_core()

    # Statistics

    def count(self, name, amount=1):
        self.statistics[name] = self.statistics.get(name, 0) + amount

    # Resets and L2 loading

    def reset_core(self):
        """Core reset: mode registers return to zero and the L2 image is unknown."""
        for address in REGISTER_MASKS:
            self.registers[address] = 0
        self.lines = {}
        self.tiles = {}

    def load_line(self, address, data):
        """Write one L2 line from outside, as software does after a flush."""
        for key, record in list(self.tiles.items()):
            if record.dirty and (record.status_line == address or
                                 record.first_line <= address <
                                 record.first_line + self.tile_lines(record.surface)):
                raise Ambiguous("line %x loaded under a dirty tile" % address)
            if record.status_line == address:
                del self.tiles[key]
            elif record.first_line <= address < record.first_line + self.tile_lines(record.surface):
                raise Ambiguous("line %x loaded under a tile whose status was not loaded first" % address)
        self.lines[address] = data & LINE_MASK

    def line(self, address):
        if address not in self.lines:
            raise KeyError("line %x is not in the L2 image" % address)
        return self.lines[address]

    @staticmethod
    def tile_lines(surface):
        return COLOR_TILE_LINES if surface == COLOR else DEPTH_TILE_LINES

    # Registers

    def write_register(self, address, data):
        if address in SURFACE_BASE_REGISTERS:
            self.flush()
        if address == REG_COMMAND:
            if data == COMMAND_FLUSH:
                self.flush()
            elif data == COMMAND_CLEAR_COLOR:
                self.fast_clear(COLOR)
            elif data == COMMAND_CLEAR_DEPTH:
                self.fast_clear(DEPTH)
            return
        if address not in REGISTER_MASKS:
            return
        old = self.registers[address]
        self.registers[address] = data & REGISTER_MASKS[address]
        if address in (REG_CLEAR_COLOR_RG, REG_CLEAR_COLOR_BA) and old != self.registers[address]:
            self.poison(COLOR)
        if address == REG_CLEAR_DEPTH and old != self.registers[address]:
            self.poison(DEPTH)

    def read_register(self, address):
        """Return (value, mask) that a read must give while the unit is idle."""
        if address == REG_ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == REG_STATUS:
            return 0x1F, 0xFFFFFFFF
        if address in REGISTER_MASKS:
            return self.registers[address], 0xFFFFFFFF
        if address in (REG_COMMAND, REG_PERF_CYCLES, REG_PERF_QUADS) or \
                REG_PERF_FRAGMENTS <= address < REG_PERF_DEPTH + 4:
            return 0, 0
        return 0, 0xFFFFFFFF

    def clear_color(self):
        return self.registers[REG_CLEAR_COLOR_RG] | (self.registers[REG_CLEAR_COLOR_BA] << 32)

    def clear_depth(self):
        return self.registers[REG_CLEAR_DEPTH]

    # Tile addressing

    def tile_of(self, qx, qy):
        tx = qx >> 2
        ty = qy >> 2
        return (ty * self.registers[REG_PITCH] + tx) & 0xFFFF

    def record(self, surface, tile):
        if surface == COLOR:
            first_line = 2 * self.registers[REG_COLOR_BASE] + COLOR_TILE_LINES * tile
            status_base = 2 * self.registers[REG_COLOR_STATUS_BASE]
        else:
            first_line = 2 * self.registers[REG_DEPTH_BASE] + DEPTH_TILE_LINES * tile
            status_base = 2 * self.registers[REG_DEPTH_STATUS_BASE]
        status_line = status_base + (tile >> 9)
        status_index = tile & 511
        key = (surface, first_line, status_line, status_index)
        if key not in self.tiles:
            for other in self.tiles.values():
                if other.surface == surface and other.first_line == first_line:
                    raise Ambiguous("tile lines at %x under two status entries" % first_line)
            raw_state = get_field(self.line(status_line), 2 * status_index, 2)
            if surface == DEPTH and raw_state == EXPANDED:
                raise Ambiguous("depth tile in the expanded state")
            self.tiles[key] = TileRecord(surface, status_line, status_index, first_line, raw_state)
        return self.tiles[key]

    def state(self, record):
        return get_field(self.line(record.status_line), 2 * record.status_index, 2)

    def set_state(self, record, state):
        line = self.line(record.status_line)
        self.lines[record.status_line] = set_field(line, 2 * record.status_index, 2, state)

    def touch(self, record):
        if record.poisoned:
            raise Ambiguous("tile at line %x touched after its clear value changed" % record.first_line)
        record.touched = True
        if self.state(record) == CLEARED and not record.modified:
            record.cleared_touch = True

    def poison(self, surface):
        for record in self.tiles.values():
            if record.surface == surface and record.cleared_touch and self.state(record) == CLEARED:
                record.poisoned = True

    def forget(self):
        """Drop every tile record once its image has been checked after a flush."""
        for record in self.tiles.values():
            if record.dirty:
                raise ValueError("forgetting a dirty tile")
        self.tiles = {}

    # Commands

    def flush(self):
        for record in self.tiles.values():
            record.dirty = False

    def fast_clear(self, surface):
        if surface == COLOR:
            status_base = 2 * self.registers[REG_COLOR_STATUS_BASE]
        else:
            status_base = 2 * self.registers[REG_DEPTH_STATUS_BASE]
        count = -(-self.registers[REG_TILE_COUNT] // TILES_PER_STATUS_LINE)
        cleared = range(status_base, status_base + count)
        for record in self.tiles.values():
            if record.surface != surface:
                continue
            if record.status_line in cleared:
                continue
            if record.dirty:
                raise Ambiguous("fast clear drops a dirty tile outside the cleared range")
        for address in cleared:
            self.lines[address] = 0
        for record in self.tiles.values():
            if record.surface == surface and record.status_line in cleared:
                record.raw_state = CLEARED
                record.modified = False
                record.dirty = False
                record.cleared_touch = False
                record.poisoned = False
        self.count("fast_clear")

    # Color pixels

    def read_color_pixel(self, record, pixel_index):
        state = self.state(record)
        if state == CLEARED:
            clear = self.clear_color()
            return {"color0": clear, "color1": clear, "pointers": 0, "flag": 0, "expansion": 0}
        y = pixel_index >> 3
        x = pixel_index & 7
        word = get_field(self.line(record.first_line + y), 128 * x, 128)
        metadata = self.line(record.first_line + 16)
        flag = get_field(metadata, 256 + pixel_index, 1)
        expansion = 0
        if flag:
            if state != EXPANDED:
                raise ValueError("expanded pixel in a tile that is not expanded")
            expansion = get_field(self.line(record.first_line + 8 + y), 128 * x, 128)
        return {
            "color0": word & COLOR_MASK,
            "color1": word >> 64,
            "pointers": get_field(metadata, 4 * pixel_index, 4),
            "flag": flag,
            "expansion": expansion,
        }

    @staticmethod
    def samples(pixel):
        if pixel["flag"]:
            return [pixel["color0"], pixel["color1"],
                    pixel["expansion"] & COLOR_MASK, pixel["expansion"] >> 64]
        return [pixel["color1"] if (pixel["pointers"] >> sample) & 1 else pixel["color0"]
                for sample in range(4)]

    def materialize_color(self, record):
        """Write a cleared tile's lines out as the fill would give them."""
        clear = self.clear_color()
        word = clear | (clear << 64)
        line = 0
        for x in range(8):
            line |= word << (128 * x)
        for y in range(8):
            self.lines[record.first_line + y] = line
        for y in range(8):
            self.lines.setdefault(record.first_line + 8 + y, 0)
        self.lines[record.first_line + 16] = 0

    def write_color_pixel(self, record, pixel_index, pixel):
        if self.state(record) == CLEARED:
            self.materialize_color(record)
            self.set_state(record, COMPRESSED)
        y = pixel_index >> 3
        x = pixel_index & 7
        word = pixel["color0"] | (pixel["color1"] << 64)
        address = record.first_line + y
        self.lines[address] = set_field(self.line(address), 128 * x, 128, word)
        metadata = self.line(record.first_line + 16)
        metadata = set_field(metadata, 4 * pixel_index, 4, pixel["pointers"])
        metadata = set_field(metadata, 256 + pixel_index, 1, pixel["flag"])
        self.lines[record.first_line + 16] = metadata
        if pixel["flag"]:
            address = record.first_line + 8 + y
            self.lines[address] = set_field(self.lines.get(address, 0), 128 * x, 128,
                                            pixel["expansion"])
        flags = get_field(metadata, 256, 64)
        self.set_state(record, EXPANDED if flags else COMPRESSED)

    # Depth pixels

    def read_depth_pixel(self, record, pixel_index):
        if self.state(record) == CLEARED:
            return [self.clear_depth()] * 4
        y = pixel_index >> 3
        x = pixel_index & 7
        word = get_field(self.line(record.first_line + y), 128 * x, 128)
        return [get_field(word, 32 * sample, 32) for sample in range(4)]

    def write_depth_pixel(self, record, pixel_index, samples):
        if self.state(record) == CLEARED:
            clear = self.clear_depth()
            line = 0
            for index in range(32):
                line |= clear << (32 * index)
            for y in range(8):
                self.lines[record.first_line + y] = line
            self.set_state(record, COMPRESSED)
        elif self.state(record) != COMPRESSED:
            self.set_state(record, COMPRESSED)
        y = pixel_index >> 3
        x = pixel_index & 7
        word = 0
        for sample in range(4):
            word |= samples[sample] << (32 * sample)
        address = record.first_line + y
        self.lines[address] = set_field(self.line(address), 128 * x, 128, word)

    # Quads

    def quad(self, bits):
        """Process one accepted quad; nothing changes if a step is open in the specification."""
        pixels, qx, qy = split_quad(bits)
        if bits >> 424:
            raise ValueError("reserved quad bits set")
        blend = self.registers[REG_BLEND]
        depth_mode = self.registers[REG_DEPTH]
        ops = self.registers[REG_STENCIL_OP]
        depth_enable = depth_mode & 1
        depth_function = (depth_mode >> 1) & 7
        depth_write = (depth_mode >> 4) & 1
        stencil_enable = (depth_mode >> 5) & 1
        stencil_function = (depth_mode >> 6) & 7
        read_mask = (depth_mode >> 9) & 0xFF
        write_mask = (depth_mode >> 17) & 0xFF
        fail_op = ops & 7
        depth_fail_op = (ops >> 3) & 7
        pass_op = (ops >> 6) & 7

        tile = self.tile_of(qx, qy)
        pitch = self.registers[REG_PITCH]
        if pitch and (qx >> 2) >= pitch:
            raise Ambiguous("quad outside the surface pitch")
        if (qy >> 2) * pitch + (qx >> 2) > 0xFFFF:
            raise Ambiguous("tile index wraps")
        color_record = self.record(COLOR, tile)
        touched = [color_record]
        depth_record = None
        if depth_enable or stencil_enable:
            depth_record = self.record(DEPTH, tile)
            touched.append(depth_record)
        for record in touched:
            if record.poisoned:
                raise Ambiguous("tile touched after its clear value changed")

        # Compute every pixel before changing anything
        color_updates = []
        depth_updates = []
        for pixel_number, pixel in enumerate(pixels):
            x = 2 * qx + (pixel_number & 1)
            y = 2 * qy + (pixel_number >> 1)
            pixel_index = 8 * (y & 7) + (x & 7)

            # Coverage
            coverage = pixel["coverage"]
            if (blend >> 12) & 1:
                coverage &= alpha_coverage(channel(pixel["color"], 3), pixel_number)

            # Depth and stencil
            passed = coverage
            if depth_enable or stencil_enable:
                stored = self.read_depth_pixel(depth_record, pixel_index)
                updated = list(stored)
                passed = 0
                for sample in range(4):
                    if not (coverage >> sample) & 1:
                        continue
                    old_depth = stored[sample] & 0xFFFFFF
                    old_stencil = stored[sample] >> 24
                    stencil_pass = True
                    if stencil_enable:
                        stencil_pass = compare(stencil_function, pixel["stencil"] & read_mask,
                                               old_stencil & read_mask)
                    depth_pass = True
                    if depth_enable:
                        depth_pass = compare(depth_function, pixel["depth"], old_depth)
                    new_stencil = old_stencil
                    if stencil_enable:
                        if not stencil_pass:
                            op = fail_op
                        elif not depth_pass:
                            op = depth_fail_op
                        else:
                            op = pass_op
                        result = stencil_op(op, old_stencil, pixel["stencil"])
                        new_stencil = (old_stencil & ~write_mask & 0xFF) | (result & write_mask)
                    new_depth = old_depth
                    if stencil_pass and depth_pass and depth_enable and depth_write:
                        new_depth = pixel["depth"]
                    updated[sample] = new_depth | (new_stencil << 24)
                    if stencil_pass and depth_pass:
                        passed |= 1 << sample
                if updated != stored:
                    depth_updates.append((pixel_index, updated))

            # Blend
            mask = passed
            if mask == 0:
                continue
            stored_pixel = self.read_color_pixel(color_record, pixel_index)
            old_samples = self.samples(stored_pixel)
            source = canonical_color(pixel["color"])
            new_samples = []
            for sample in range(4):
                if (mask >> sample) & 1:
                    new_samples.append(blend_color(source, old_samples[sample], blend))
                else:
                    new_samples.append(old_samples[sample])
            new_pixel = self.recompress(stored_pixel, new_samples, mask, blend)
            if new_pixel != stored_pixel:
                color_updates.append((pixel_index, new_pixel))

        # Commit
        for record in touched:
            self.touch(record)
        for pixel_index, samples in depth_updates:
            self.write_depth_pixel(depth_record, pixel_index, samples)
            depth_record.modified = True
            depth_record.dirty = True
        for pixel_index, pixel in color_updates:
            self.write_color_pixel(color_record, pixel_index, pixel)
            color_record.modified = True
            color_record.dirty = True
        self.count("quads")

    def recompress(self, stored_pixel, new_samples, mask, blend):
        if stored_pixel["flag"]:
            if mask == 0xF:
                independent = destination_independent(blend)
                if independent is None:
                    raise Ambiguous("expanded pixel under a factor or equation code that acts as another")
                if independent:
                    if len(set(new_samples)) != 1:
                        raise ValueError("destination-independent blend gave several colors")
                    self.count("return_to_compressed")
                    return {"color0": new_samples[0], "color1": new_samples[0],
                            "pointers": 0, "flag": 0, "expansion": 0}
            self.count("expanded_in_place")
            return {"color0": new_samples[0], "color1": new_samples[1], "pointers": 0, "flag": 1,
                    "expansion": new_samples[2] | (new_samples[3] << 64)}
        distinct = []
        for sample_color in new_samples:
            if sample_color not in distinct:
                distinct.append(sample_color)
        if len(distinct) == 1:
            return {"color0": distinct[0], "color1": distinct[0], "pointers": 0, "flag": 0,
                    "expansion": 0}
        if len(distinct) == 2:
            pointers = 0
            for sample, sample_color in enumerate(new_samples):
                if sample_color == distinct[1]:
                    pointers |= 1 << sample
            return {"color0": distinct[0], "color1": distinct[1], "pointers": pointers, "flag": 0,
                    "expansion": 0}
        self.count("expand_to_%d" % len(distinct))
        return {"color0": new_samples[0], "color1": new_samples[1], "pointers": 0, "flag": 1,
                "expansion": new_samples[2] | (new_samples[3] << 64)}

    # Final image

    def written_state(self, record):
        """State that an eviction of the tile as it stands would write."""
        if record.surface == DEPTH:
            return COMPRESSED
        if self.state(record) == CLEARED:
            return COMPRESSED
        flags = get_field(self.line(record.first_line + 16), 256, 64)
        return EXPANDED if flags else COMPRESSED

    def expected_tile(self, record):
        """Decoded tile after a flush: allowed states, clear value and every pixel."""
        if record.poisoned:
            raise Ambiguous("tile at line %x has an open clear value" % record.first_line)
        state = self.state(record)
        if record.modified:
            allowed = {state}
        else:
            allowed = {record.raw_state, self.written_state(record)}
        pixels = []
        for pixel_index in range(64):
            if record.surface == COLOR:
                pixel = self.read_color_pixel(record, pixel_index)
                pixels.append((pixel["flag"], self.samples(pixel)))
            else:
                pixels.append((0, self.read_depth_pixel(record, pixel_index)))
        if record.surface == COLOR:
            clear = self.clear_color()
        else:
            clear = self.clear_depth()
        return {
            "surface": record.surface,
            "status_line": record.status_line,
            "status_index": record.status_index,
            "first_line": record.first_line,
            "allowed": sum(1 << code for code in allowed),
            "clear": clear,
            "pixels": pixels,
        }

    def expected_image(self):
        return [self.expected_tile(self.tiles[key]) for key in sorted(self.tiles)]
