import math
import random
import unittest

import sbs_model as m
from make_vectors import Source, control_bundle, control_word, walsh_bits

ONE = 1 << 14
MINUS_J = m.pack_coef((0, -ONE))


def hybrid(upper, lower):
    """Ideal hybrid: x1 = U + jL, x2 = jU + L, as 8-bit parts."""
    x1 = upper + 1j * lower
    x2 = 1j * upper + lower

    def part(value):
        return max(-128, min(127, int(round(value))))

    return (part(x1.real), part(x1.imag)), (part(x2.real), part(x2.imag))


def settle_cl(split, cycles=40, bins=24, step=3, seed=5):
    """Mean cl of a few bins after LMS from cl = 0 with strong sky noise and a Walsh-switched tone."""
    rng = random.Random(seed)
    sky = 30.0
    tone = [20.0 * complex(math.cos(phase), math.sin(phase))
            for phase in (rng.uniform(0, 2 * math.pi) for _ in range(bins))]
    cl = [(0, 0)] * bins
    history = []
    spectrum_index = 0
    for _ in range(cycles):
        records = [[(0, 0)] * 4 for _ in range(bins)]
        for k in range(m.WALSH_SPECTRA):
            walsh = walsh_bits(spectrum_index)
            spectrum_index += 1
            sign_u = m.walsh_sign(walsh & 1)
            for g in range(bins):
                upper = complex(rng.gauss(0, sky), rng.gauss(0, sky)) + sign_u * tone[g]
                lower = complex(rng.gauss(0, sky), rng.gauss(0, sky))
                x1, x2 = hybrid(upper, lower)
                usb, lsb = m.sideband(x1, x2, (0, -ONE), cl[g])
                if split:
                    records[g] = m.accumulate(records[g], x1, x2, usb, lsb, walsh, k == 0, k % 2 == 1)
                else:
                    # Variant kept only here: references and residues summed in every spectrum.
                    loaded = m.accumulate(records[g], x1, x2, usb, lsb, walsh, True, False)
                    residue = m.accumulate([(0, 0)] * 4, x1, x2, usb, lsb, walsh, False, True)
                    if k == 0:
                        records[g] = [loaded[m.REF_U], residue[m.RES_L], loaded[m.REF_L], residue[m.RES_U]]
                    else:
                        old = records[g]
                        records[g] = [
                            (old[m.REF_U][0] + loaded[m.REF_U][0], old[m.REF_U][1] + loaded[m.REF_U][1]),
                            (old[m.RES_L][0] + residue[m.RES_L][0], old[m.RES_L][1] + residue[m.RES_L][1]),
                            old[m.REF_L], old[m.RES_U]]
        for g in range(bins):
            cl[g] = m.lms_step(cl[g], records[g][m.RES_L], records[g][m.REF_U], step)
        history.append(sum(complex(*c) for c in cl) / bins / ONE)
    return sum(history[-10:]) / 10


class Arithmetic(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual(m.round_shift(3, 1), 2)
        self.assertEqual(m.round_shift(-3, 1), -1)
        self.assertEqual(m.round_shift(-5, 1), -2)
        self.assertEqual(m.round_shift(6, 2), 2)
        self.assertEqual(m.round_shift(-6, 2), -1)
        self.assertEqual(m.round_shift(-7, 0), -7)

    def test_saturation(self):
        self.assertEqual(m.sat8(200), 127)
        self.assertEqual(m.sat8(-128), -127)
        self.assertEqual(m.sat16(40000), 32767)
        self.assertEqual(m.sat16(-40000), -32768)

    def test_ideal_hybrid_separates(self):
        upper, lower = complex(30, -12), complex(-7, 21)
        x1, x2 = hybrid(upper, lower)
        usb, lsb = m.sideband(x1, x2, (0, -ONE), (0, -ONE))
        self.assertEqual(usb, (30, -12))
        self.assertEqual(lsb, (-7, 21))

    def test_sideband_limits(self):
        usb, lsb = m.sideband((-128, 127), (-128, 127), (32767, 32767), (-32768, -32768))
        self.assertTrue(all(-127 <= part <= 127 for part in usb + lsb))
        self.assertEqual(usb, (-127, 63))

    def test_accumulator_clamps(self):
        record = m.accumulate([(0, 0)] * 4, (-128, -128), (-128, 127), (0, 0), (0, 0), 0, True, False)
        self.assertEqual(record[m.REF_U], (-127, -127))
        self.assertEqual(record[m.REF_L], (-127, 127))

    def test_record_layout(self):
        record = [(1, -2), (3, 4), (5, 6), (7, -8)]
        value = m.pack_record(record)
        self.assertEqual(value & 0xFFF, 1)
        self.assertEqual(value >> 12 & 0xFFF, 0xFFE)
        self.assertEqual(value >> 24 & 0xFFF, 3)
        self.assertEqual(value >> 48 & 0xFFF, 5)
        self.assertEqual(value >> 72 & 0xFFF, 7)
        self.assertEqual(value >> 84 & 0xFFF, 0xFF8)

    def test_lms_sign(self):
        self.assertEqual(m.lms_step((0, 0), (100, 0), (100, 0), 0), (-10000, 0))
        self.assertEqual(m.lms_step((32000, 0), (-100, 0), (100, 0), 0), (32767, 0))


class Sequencer(unittest.TestCase):
    def stream(self, core, frames, length=m.SPECTRUM_CYCLES, data=0):
        for _ in range(frames):
            for position in range(length):
                core.step(data, int(position == 0), 0)

    def test_update_every_cycle(self):
        core = m.Core(2)
        core.set_bundle(1, 3)
        self.stream(core, 32)
        self.assertEqual(core.update_count, 2)
        self.assertEqual(core.resync_count, 0)

    def test_one_multiplier_alternates(self):
        core = m.Core(1)
        core.set_bundle(1, 0)
        flags = []
        for _ in range(3):
            for spectrum in range(16):
                for position in range(m.SPECTRUM_CYCLES):
                    core.step(0x01010101, int(position == 0), 0)
                    if spectrum == 15 and position == 0:
                        flags.append(core.last_flags)
        self.assertEqual(flags, [(True, False), (False, True), (True, False)])

    def test_late_frame_counts_twice(self):
        core = m.Core(2)
        self.stream(core, 2)
        for _ in range(10):
            core.step(0, 0, 0)
        self.stream(core, 1)
        self.assertEqual(core.resync_count, 2)
        self.assertEqual(core.spectrum, 0)

    def test_early_frame_cuts_update(self):
        core = m.Core(2)
        core.set_bundle(1, 0)
        self.stream(core, 15, data=0x20F01030)
        before = list(core.coef["u"][0])
        for position in range(100):
            core.step(0x20F01030, int(position == 0), 0)
        self.stream(core, 1)
        self.assertEqual(core.cut_bin, 100)
        changed = [b for b in range(m.LANE_BINS) if core.coef["u"][0][b] != before[b]]
        self.assertTrue(changed and max(changed) < 100)

    def test_update_write_meets_early_frame(self):
        data = 0x20F01030
        x1, x2 = m.unpack_slot(data)
        for cut in (3, 9, 10, 11):
            core = m.Core(2)
            core.set_bundle(1, 0)
            self.stream(core, 15, data=data)
            old = [(core.coef_read(4 * 4 * b), core.coef_read(0x1000 + 4 * 4 * b)) for b in range(cut)]
            for position in range(cut):
                core.step(data, int(position == 0), 0)
            new = [(core.coef_read(4 * 4 * b), core.coef_read(0x1000 + 4 * 4 * b)) for b in range(cut)]
            self.assertTrue(all(o != n for o, n in zip(old, new)))
            for position in range(cut):
                out, _ = core.step(data, int(position == 0), 0)
                cu, cl = new[position] if cut >= m.UPDATE_WRITE_DELAY else old[position]
                usb, lsb = m.sideband(x1, x2, m.unpack_coef(cu), m.unpack_coef(cl))
                self.assertEqual(out & 0xFFFFFFFF, m.pack_output(usb, lsb), (cut, position))

    def test_clear_and_lock(self):
        core = m.Core(2)
        core.reset(20)
        outputs = [core.step(0x10101010, int(t % 256 == 5), 0) for t in range(300)]
        self.assertTrue(all(out == (0, 0) for out in outputs[:261]))
        self.assertEqual(outputs[261][1], 1)


class Parity(unittest.TestCase):
    DATA = 0x20F01030

    def run_cycles(self, core, enables, before_update=None):
        """One Walsh cycle per entry of enables, with the bundle set before its spectrum 0. Returns the update
        flags and the parity seen at each frame start of spectrum 15."""
        seen = []
        for index, enable in enumerate(enables):
            if enable is not None:
                core.set_bundle(enable, 0)
            for spectrum in range(m.WALSH_SPECTRA):
                if spectrum == 15 and before_update is not None:
                    before_update(core, index)
                for position in range(m.SPECTRUM_CYCLES):
                    core.step(self.DATA, int(position == 0), 0)
                    if spectrum == 15 and position == 0:
                        seen.append((core.last_flags, core.status() >> 8 & 1))
        return seen

    def test_disabled_cycle_keeps_parity(self):
        core = m.Core(1)
        seen = self.run_cycles(core, [1, 0, 1, 0, 1])
        self.assertEqual(seen, [((True, False), 1), ((False, False), 1), ((False, True), 0),
                                ((False, False), 0), ((True, False), 1)])
        self.assertEqual(core.update_count, 3)

    def test_single_cycles_alternate(self):
        for spacing in (2, 3):
            core = m.Core(1)
            plan = ([1] + [0] * (spacing - 1)) * 2 + [1]
            sides = [flags for flags, _ in self.run_cycles(core, plan) if any(flags)]
            self.assertEqual(sides, [(True, False), (False, True), (True, False)], spacing)

    def test_disable_before_spectrum_15(self):
        core = m.Core(1)

        def disable_in_first(core, index):
            if index == 0:
                core.set_bundle(0, 0)

        seen = self.run_cycles(core, [1, 1, None], before_update=disable_in_first)
        self.assertEqual(seen, [((False, False), 0), ((True, False), 1), ((False, True), 0)])
        self.assertEqual(core.events[0][1:], ("no update", "pending"))

    def test_axi_side_not_ready(self):
        core = m.Core(1)

        def axi_reset(core, index):
            core.set_axi_ready(index != 1)

        seen = self.run_cycles(core, [1, 1, 1], before_update=axi_reset)
        self.assertEqual(seen, [((True, False), 1), ((False, False), 1), ((False, True), 0)])

    def test_cut_update_moves_parity(self):
        core = m.Core(1)
        core.set_bundle(1, 0)
        for _ in range(15):
            for position in range(m.SPECTRUM_CYCLES):
                core.step(self.DATA, int(position == 0), 0)
        for position in range(40):
            core.step(self.DATA, int(position == 0), 0)
        self.assertEqual(core.status() >> 8 & 1, 1)
        seen = self.run_cycles(core, [None])
        self.assertEqual([event[1:] for event in core.events], [("update", "u"), ("cut", 40), ("update", "l")])
        self.assertEqual(seen, [((False, True), 0)])

    def test_dropped_cycle_keeps_parity(self):
        core = m.Core(1)
        core.set_bundle(1, 0)
        for _ in range(7):
            for position in range(m.SPECTRUM_CYCLES):
                core.step(self.DATA, int(position == 0), 0)
        for position in range(90):
            core.step(self.DATA, int(position == 0), 0)
        seen = self.run_cycles(core, [None, 0, None])
        self.assertEqual(seen, [((True, False), 1), ((False, False), 1), ((False, False), 1)])
        self.assertEqual([event[1:] for event in core.events[:2]], [("drop", 7), ("update", "u")])

    def test_two_multipliers_step_both(self):
        core = m.Core(2)
        seen = self.run_cycles(core, [1, 0, 1])
        self.assertEqual(seen, [((True, True), 1), ((False, False), 1), ((True, True), 0)])


class WalshSwap(unittest.TestCase):
    SWAP = 1 << 3

    def spectra(self, core, source, count, crossed=False, index=0):
        for spectrum in range(index, index + count):
            walsh = walsh_bits(spectrum)
            words = source.spectrum(walsh)
            sent = m.cross_walsh(walsh) if crossed else walsh
            for position in range(m.SPECTRUM_CYCLES):
                core.step(words[position], int(position == 0), sent)
        return index + count

    def calibrate(self, swap, crossed, walsh_swap=True, cycles=4):
        core = m.Core(1, walsh_swap=walsh_swap)
        core.set_bundle(1, 2, swap)
        self.spectra(core, Source(random.Random(7)), 16 * cycles, crossed)
        return core

    def test_control_word(self):
        self.assertEqual(control_word(1, 5, 1), 0x0503)
        self.assertEqual(control_bundle(0x0503), (1, 5, 1))
        self.assertEqual(control_bundle(0x1F01), (1, 31, 0))

    def test_crossed_states_with_swap_match_straight(self):
        straight = self.calibrate(0, False)
        crossed = self.calibrate(1, True)
        self.assertEqual(straight.update_count, 4)
        self.assertEqual(crossed.coef, straight.coef)
        self.assertTrue(any(any(lane) for lane in straight.coef["u"]))
        self.assertTrue(any(any(lane) for lane in straight.coef["l"]))

    def test_swap_moves_the_coefficients(self):
        straight = self.calibrate(0, False)
        for swap, crossed in ((1, False), (0, True)):
            core = self.calibrate(swap, crossed)
            for side in "ul":
                self.assertNotEqual(core.coef[side], straight.coef[side], (swap, crossed, side))

    def test_option_off_ignores_the_bit(self):
        core = self.calibrate(1, True, walsh_swap=False)
        self.assertEqual(core.coef, self.calibrate(0, True).coef)
        self.assertEqual(core.status() & self.SWAP, 0)

    def test_swap_waits_for_spectrum_0(self):
        # w0 and w1 differ in every spectrum here, so a bin that takes the swap early or late shows, the
        # first one of spectrum 0 included.
        walsh = (1, 2)
        source = Source(random.Random(3))
        cores = [m.Core(1, walsh_swap=True) for _ in range(2)]
        seen = []
        for spectrum in range(32):
            words = source.spectrum(0)
            for position in range(m.SPECTRUM_CYCLES):
                if (spectrum, position) == (15, 100):
                    cores[1].set_bundle(0, 2, 1)
                for core in cores:
                    core.step(words[position], int(position == 0), walsh[spectrum % 2])
                if position < 2 or position == m.SPECTRUM_CYCLES - 1:
                    seen.append((spectrum, position, cores[0].acc == cores[1].acc,
                                 cores[1].status() & self.SWAP))
        for spectrum, position, same, swap in seen:
            if spectrum < 16:
                self.assertEqual((same, swap), (True, 0), (spectrum, position))
            else:
                self.assertEqual((same, swap), (False, self.SWAP), (spectrum, position))

    def test_resync_takes_the_pending_swap(self):
        core = m.Core(1, walsh_swap=True)
        source = Source(random.Random(4))
        self.spectra(core, source, 3)
        core.set_bundle(1, 2, 1)
        for position in range(100):
            core.step(0, int(position == 0), 0)
        self.assertEqual(core.status() & self.SWAP, 0)
        core.step(0, 1, 0)
        self.assertEqual(core.resync_count, 1)
        self.assertEqual(core.status() & self.SWAP, self.SWAP)

    def test_core_reset_clears_both_copies(self):
        core = m.Core(1, walsh_swap=True)
        core.set_bundle(1, 2, 1)
        self.spectra(core, Source(random.Random(5)), 2)
        self.assertEqual(core.status() & self.SWAP, self.SWAP)
        core.reset(4)
        self.assertEqual((core.pending, core.active), ((0, 0, 0), (0, 0, 0)))

    def test_axi_reset_keeps_the_pending_swap(self):
        core = m.Core(1, walsh_swap=True)
        core.set_bundle(1, 2, 1)
        source = Source(random.Random(6))
        self.spectra(core, source, 2)
        core.set_axi_ready(False)
        self.assertEqual(core.status() & self.SWAP, self.SWAP)
        index = self.spectra(core, source, 14, index=2)
        self.assertEqual(core.last_flags, (False, False))
        self.spectra(core, source, 1, index=index)
        self.assertEqual(core.status() & (self.SWAP | 1), self.SWAP | 1)


class SkyBias(unittest.TestCase):
    """References and residues summed in different spectra keep sky noise out of the LMS product."""

    TOLERANCE = 0.08

    def test_split_settles_at_minus_j(self):
        cl = settle_cl(split=True)
        self.assertLess(abs(cl - (-1j)), self.TOLERANCE, cl)

    def test_shared_spectra_bias(self):
        cl = settle_cl(split=False)
        self.assertGreater(abs(cl - (-1j)), 0.25, cl)


if __name__ == "__main__":
    unittest.main()
