import re
from collections import Counter
from pathlib import Path

LANES = 4
LANE_BINS = 256
SPECTRUM_CYCLES = 256
WALSH_SPECTRA = 16
CLEAR_CYCLES = 256
UPDATE_WRITE_DELAY = 10           # cycles from a bin's port A read to its update write

ADDR_COEF_U = 0x0000
ADDR_COEF_L = 0x1000
ADDR_CONTROL = 0x2000
ADDR_STATUS = 0x2004
ADDR_UPDATE_COUNT = 0x2008
ADDR_RESYNC_COUNT = 0x200C
ADDR_BRIDGE_STATUS = 0x2010

OKAY = 0
SLVERR = 2

STATS = Counter()


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return saturate(value, -127, 127)


def sat16(value):
    return saturate(value, -32768, 32767)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp_m(part):
    if part == -128:
        STATS["clamp"] += 1
        return -127
    return part


def complex_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def walsh_sign(bit):
    return -1 if bit else 1


def cross_walsh(walsh):
    return (walsh & 1) << 1 | walsh >> 1 & 1


# WORD FORMATS

def unpack_slot(slot):
    x1 = (signed(slot, 8), signed(slot >> 8, 8))
    x2 = (signed(slot >> 16, 8), signed(slot >> 24, 8))
    return x1, x2


def pack_slot(x1, x2):
    return (x1[0] & 0xFF) | (x1[1] & 0xFF) << 8 | (x2[0] & 0xFF) << 16 | (x2[1] & 0xFF) << 24


def pack_output(usb, lsb):
    return pack_slot(usb, lsb)


def unpack_coef(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_coef(coef):
    return (coef[0] & 0xFFFF) | (coef[1] & 0xFFFF) << 16


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def package_update_multipliers(root):
    text = Path(root, "rtl", "sbs_pkg.sv").read_text()
    match = re.search(r"UPDATE_MULTIPLIERS\s*=\s*(\d+)", text)
    return int(match.group(1))


# SIDEBAND FORMER AND LMS STEP

def sideband_part(own, product):
    value = (own * (1 << 14) + product + (1 << 14)) >> 15
    if value > 127:
        STATS["sat8_high"] += 1
    elif value < -127:
        STATS["sat8_low"] += 1
    return sat8(value)


def sideband(x1, x2, cu, cl):
    product_u = complex_mul(cu, x2)
    product_l = complex_mul(cl, x1)
    usb = (sideband_part(x1[0], product_u[0]), sideband_part(x1[1], product_u[1]))
    lsb = (sideband_part(x2[0], product_l[0]), sideband_part(x2[1], product_l[1]))
    return usb, lsb


def lms_step(coef, residue, reference, step):
    gradient = mul_conj(residue, reference)
    new = (coef[0] - round_shift(gradient[0], step), coef[1] - round_shift(gradient[1], step))
    for part in new:
        if part > 32767:
            STATS["sat16_high"] += 1
        elif part < -32768:
            STATS["sat16_low"] += 1
    return (sat16(new[0]), sat16(new[1]))


# ACCUMULATOR RECORD

REF_U, RES_L, REF_L, RES_U = range(4)


def accumulate(record, x1, x2, usb, lsb, walsh, restart, odd):
    """Return the next record (four complex 12-bit sums) of one bin."""
    w0 = walsh_sign(walsh & 1)
    w1 = walsh_sign(walsh >> 1 & 1)
    ref_u_term = (w0 * clamp_m(x1[0]), w0 * clamp_m(x1[1]))
    ref_l_term = (w1 * clamp_m(x2[0]), w1 * clamp_m(x2[1]))
    res_l_term = (w0 * lsb[0], w0 * lsb[1])
    res_u_term = (w1 * usb[0], w1 * usb[1])

    def add(a, b):
        return (signed(a[0] + b[0], 12), signed(a[1] + b[1], 12))

    ref_u, res_l, ref_l, res_u = record
    if restart:
        return [ref_u_term, (0, 0), ref_l_term, (0, 0)]
    if odd:
        return [ref_u, add(res_l, res_l_term), ref_l, add(res_u, res_u_term)]
    return [add(ref_u, ref_u_term), res_l, add(ref_l, ref_l_term), res_u]


def pack_record(record):
    value = 0
    for index, part in enumerate((record[REF_U], record[RES_L], record[REF_L], record[RES_U])):
        value |= (part[0] & 0xFFF) << (24 * index)
        value |= (part[1] & 0xFFF) << (24 * index + 12)
    return value


# CORE

class Core:
    """Cycle model of the back end as seen at its ports, one call of step() per clk_core cycle."""

    def __init__(self, update_multipliers=2, walsh_swap=False):
        assert update_multipliers in (1, 2)
        self.update_multipliers = update_multipliers
        self.walsh_swap = walsh_swap  # CONTROL bit 1 and STATUS bit 3 of release 1.3
        self.coef = {"u": [[0] * LANE_BINS for _ in range(LANES)],
                     "l": [[0] * LANE_BINS for _ in range(LANES)]}
        self.acc = [[[(0, 0)] * 4 for _ in range(LANE_BINS)] for _ in range(LANES)]
        self.pending = (0, 0, 0)
        self.axi_ready = True
        self.clock_select = 0
        self.tick = -1                # step() calls since construction, kept through resets
        self.events = []              # (tick, kind, detail) of every spectrum 15, cut and drop
        self.reset(0)
        self.clear_left = 0
        self.ready = True

    # RESET

    def reset(self, clear_cycles=CLEAR_CYCLES):
        """Core reset: clear_cycles counts every cycle up to the end of the coefficient clear."""
        for side in "ul":
            for lane in range(LANES):
                self.coef[side][lane] = [0] * LANE_BINS
        self.clear_left = clear_cycles
        self.ready = False
        self.locked = False
        self.bin = 0
        self.running = False
        self.spectrum = 0
        self.since_frame = None
        self.parity = 0
        self.update_u = False
        self.update_l = False
        self.update_count = 0
        self.resync_count = 0
        self.walsh = 0
        self.pending = (0, 0, 0)
        self.active = (0, 0, 0)
        self.select_event = False
        self.cut_bin = None
        self.last_flags = (False, False)
        self.cycle = 0
        self.update_writes = []

    # BRIDGE SIDE

    def set_bundle(self, enable, step, swap=0):
        self.pending = (enable & 1, step & 31, swap & 1 if self.walsh_swap else 0)

    def set_axi_ready(self, level):
        self.axi_ready = bool(level)

    def select_change(self, value):
        """The synchronized clk_sel takes a new value at the edge of the next step()."""
        if value != self.clock_select:
            self.clock_select = value
            self.select_event = True

    def coef_address(self, address):
        side = "l" if address & 0x1000 else "u"
        global_bin = (address & 0xFFF) >> 2
        return side, global_bin % LANES, global_bin // LANES

    def coef_write(self, address, data, strobe=0xF):
        """Coefficient accesses wait for the update writes in flight, so these land first."""
        self._land_update_writes(None)
        side, lane, lane_bin = self.coef_address(address)
        mask = strobe_mask(strobe)
        old = self.coef[side][lane][lane_bin]
        self.coef[side][lane][lane_bin] = (old & ~mask) | (data & mask)

    def coef_read(self, address):
        side, lane, lane_bin = self.coef_address(address)
        value = self.coef[side][lane][lane_bin]
        for _, write_side, write_lane, write_bin, word in self.update_writes:
            if (write_side, write_lane, write_bin) == (side, lane, lane_bin):
                value = word
        return value

    # UPDATE WRITES

    def _land_update_writes(self, cycle):
        """Writes that land in this cycle or earlier; None lands all of them."""
        waiting = []
        for write in self.update_writes:
            if cycle is None or write[0] <= cycle:
                _, side, lane, lane_bin, word = write
                self.coef[side][lane][lane_bin] = word
            else:
                waiting.append(write)
        self.update_writes = waiting

    def status(self):
        return (self.active[0]
                | self.clock_select << 1
                | int(self.running) << 2
                | self.active[2] << 3
                | (self.spectrum if self.running else 0) << 4
                | self.parity << 8
                | self.active[1] << 16
                | int(self.ready) << 24)

    def register_read(self, address):
        address &= 0x3FFC
        if address < 0x2000:
            return self.coef_read(address)
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_UPDATE_COUNT:
            return self.update_count & 0xFFFFFFFF
        if address == ADDR_RESYNC_COUNT:
            return self.resync_count & 0xFFFFFFFF
        raise ValueError("not a core register: 0x%04X" % address)

    # SEQUENCER

    def update_runs(self):
        return bool(self.active[0] and self.pending[0] and self.axi_ready)

    def idle_reason(self):
        if not self.axi_ready:
            return "axi"
        if not self.active[0]:
            return "active"
        return "pending"

    def _sequence(self, frame, walsh):
        """Frame check, Walsh count and update flags for the word entering at this edge."""
        resync = self.select_event
        self.select_event = False
        if self.since_frame is not None:
            self.since_frame += 1
            if frame and self.since_frame != SPECTRUM_CYCLES:
                resync = True
            elif not frame and self.since_frame == SPECTRUM_CYCLES:
                resync = True

        if resync:
            self.resync_count += 1
            if self.running and self.spectrum == 15 and (self.update_u or self.update_l):
                self.cut_bin = self.bin + 1
                self.events.append((self.tick, "cut", self.cut_bin))
            elif self.running:
                self.events.append((self.tick, "drop", self.spectrum))
            self.running = False
            self.update_u = self.update_l = False

        if frame:
            self.since_frame = 0
            if self.running:
                self.spectrum = (self.spectrum + 1) % WALSH_SPECTRA
            else:
                self.running = True
                self.spectrum = 0
            self.walsh = walsh
            self.update_u = self.update_l = False
            if self.spectrum == 0:
                self.active = self.pending
            if self.spectrum == 15:
                if self.update_runs():
                    self.update_count += 1
                    if self.update_multipliers == 2:
                        self.update_u = self.update_l = True
                    elif self.parity == 0:
                        self.update_u = True
                    else:
                        self.update_l = True
                    self.parity ^= 1
                    self.events.append((self.tick, "update", "u" * self.update_u + "l" * self.update_l))
                else:
                    self.events.append((self.tick, "no update", self.idle_reason()))
                self.cut_bin = None

        if self.running:
            return self.spectrum == 0, self.spectrum % 2 == 1, self.update_u, self.update_l
        return True, False, False, False

    # ONE CYCLE

    def step(self, data, frame, walsh):
        """Word entering the input port register; returns (spec_out_data, spec_out_frame) of it."""
        self.tick += 1
        self.cycle += 1
        self._land_update_writes(self.cycle)
        if not self.ready:
            self.select_event = False
            self.clear_left -= 1
            if self.clear_left <= 0:
                self.ready = True
            self.last_flags = (False, False)
            return 0, 0

        restart, odd, update_u, update_l = self._sequence(frame, walsh)
        self.last_flags = (update_u, update_l)
        if frame:
            self.locked = True
        self.bin = 0 if frame else (self.bin + 1) % LANE_BINS
        if not self.locked:
            return 0, 0

        walsh_bits = self.walsh if self.running else walsh
        if self.active[2]:
            walsh_bits = cross_walsh(walsh_bits)
        step = self.active[1]
        out = 0
        for lane in range(LANES):
            x1, x2 = unpack_slot(data >> (32 * lane))
            cu = unpack_coef(self.coef["u"][lane][self.bin])
            cl = unpack_coef(self.coef["l"][lane][self.bin])
            usb, lsb = sideband(x1, x2, cu, cl)
            out |= pack_output(usb, lsb) << (32 * lane)
            record = accumulate(self.acc[lane][self.bin], x1, x2, usb, lsb, walsh_bits, restart, odd)
            self.acc[lane][self.bin] = record
            # The update write lands UPDATE_WRITE_DELAY cycles after this read. A read of the bin in that
            # cycle or later sees the new value, an earlier one (after an early frame start) the old one.
            land = self.cycle + UPDATE_WRITE_DELAY
            if update_u:
                word = pack_coef(lms_step(cu, record[RES_U], record[REF_L], step))
                self.update_writes.append((land, "u", lane, self.bin, word))
            if update_l:
                word = pack_coef(lms_step(cl, record[RES_L], record[REF_U], step))
                self.update_writes.append((land, "l", lane, self.bin, word))
        return out, frame
