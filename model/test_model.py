"""Hand-computed checks of the reference model (python3 model/test_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen
import mpr_model as mpr


def single_satellite_run(frames, value, sets, strobes):
    # satellite 0 carries a constant sample, the others are silent
    samples = [[value] + [(0, 0)] * (mpr.SATELLITES - 1) for _ in range(frames)]
    run = gen.Run("test", frames, "", seed=1, samples=samples)
    gen.epoch_plan(run, 0x0040, strobes, lambda number: sets[number])
    return run


class Tables(unittest.TestCase):
    def test_coefficients(self):
        self.assertEqual(mpr.COEFFICIENTS[0], (0, 256, 0, 0))
        self.assertEqual(mpr.COEFFICIENTS[64], (-14, 210, 70, -10))
        self.assertEqual(mpr.COEFFICIENTS[128], (-16, 144, 144, -16))

    def test_round_half_up(self):
        self.assertEqual(mpr.round_ratio(5, 2), 3)
        self.assertEqual(mpr.round_ratio(-5, 2), -2)
        self.assertEqual(mpr.round_ratio(-7, 2), -3)

    def test_trig(self):
        self.assertEqual((mpr.COS[0], mpr.SIN[0]), (2047, 0))
        self.assertEqual((mpr.COS[256], mpr.SIN[256]), (0, 2047))
        self.assertEqual((mpr.COS[512], mpr.SIN[768]), (-2047, -2047))
        self.assertEqual(mpr.SIN[128], 1447)


class Rendering(unittest.TestCase):
    def test_one_tap(self):
        # D = 1, F = 0, amplitude 0.5, phase 0: gI = 1024, gQ = 0
        # x = (11, -21): iI = floor(2848/64) = 44, iQ = floor(-5344/64) = -84
        # pI = 45056, pQ = -86016; out_shift 12: floor(11.5) = 11, floor(-20.5) = -21
        path = gen.Path(1, 0x0400, 0, 0, 0, 0x4000, 0)
        run = single_satellite_run(300, (11, -21), [{0: [path, None, None, None]}], [125])
        result = mpr.Model(run.case()).run()
        self.assertEqual(result.dac[147], (0, 0))
        self.assertEqual(result.dac[148], (11, -21))
        self.assertEqual(result.dac[299], (11, -21))
        self.assertTrue(result.mark[148])
        self.assertEqual(result.activations[0]["latency"], 16 * 23 + 30 + 1)
        self.assertTrue(all(result.check))

    def test_delay_clamp(self):
        # a start of 63.999 samples loads as 0xE110_0000: D = 56, F = 68
        path = gen.Path(1, 0xFFFF, 0, 0, 0, 0x4000, 0)
        run = single_satellite_run(200, (11, -21), [{0: [path, None, None, None]}], [125])
        model = mpr.Model(run.case())
        seen = {}

        def probe(frame, block):
            if frame == 131:
                seen["delay"] = block.slots[0].delay
                seen["status"] = block.register(mpr.REG_STATUS)

        model.probe = probe
        model.run()
        self.assertEqual(seen["delay"], 0xE110_0000)
        self.assertEqual(seen["delay"] >> 26, 56)
        self.assertEqual((seen["delay"] >> 18) & 0xFF, 68)
        self.assertEqual(seen["status"], mpr.DELAY_CLAMP)


class Engine(unittest.TestCase):
    def test_waiting_birth(self):
        # path 4 (fade 2) dies at the second set and frees its slot at n = 2 (frame 426 + 5 + 2*64 = 559);
        # path 9 waits and takes the slot in that visit: delay 0x0400 << 16 + 2*1000, phase
        # 0x1000 << 16 + 2*(500 << 10), amplitude 0x4000 << 16 - 2*(100 << 4)
        paths = [gen.Path(number, 0x0800, 0, 0, 0, 0x2000, 0, fade=2 if number == 4 else 0) for number in (1, 2, 3, 4)]
        birth = gen.Path(9, 0x0400, 1000, 0x1000, 500, 0x4000, -100, fade=1)
        sets = [{0: list(paths)}, {0: [paths[0], paths[1], paths[2], birth]}]
        run = single_satellite_run(700, (11, -21), sets, [125, 425])
        model = mpr.Model(run.case())
        seen = {}

        def probe(frame, block):
            slot = block.slots[3]
            seen[frame] = (slot.path_id, slot.state, slot.delay, slot.phase, slot.word2, slot.fade_count,
                           slot.fade_length, block.pending_count())

        model.probe = probe
        model.run()
        self.assertEqual(seen[558][:2], (4, mpr.DYING))
        self.assertEqual(seen[558][7], 1)
        self.assertEqual(seen[559], (9, mpr.LIVE, 0x0400_07D0, 0x100F_A000, 0x3FFF_F380, 0, 1, 0))


class Lanes(unittest.TestCase):
    def test_lane_of_slot(self):
        # slot j = 3s + t is lane t at 3 lanes; at 2 and 4 lanes it is the satellite's lane s mod LANES
        self.assertEqual([mpr.lane_of(j, 3) for j in (0, 1, 2, 3, 17, 47)], [0, 1, 2, 0, 2, 2])
        self.assertEqual([mpr.lane_of(j, 4) for j in (0, 3, 4, 13, 63)], [0, 0, 1, 3, 3])
        self.assertEqual([mpr.lane_of(j, 2) for j in (0, 1, 2, 31)], [0, 0, 1, 1])

    def test_three_lanes(self):
        # satellite 5's three paths bind to slots 15, 16 and 17 (lanes 0, 1 and 2); the second set keeps
        # only path 3, so slot 17 renders alone and only lane 2 stays live
        paths = [gen.Path(number, 0x0400, 0, 0, 0, 0x4000, 0) for number in (1, 2, 3)]
        samples = [[(0, 0)] * 5 + [(11, -21)] + [(0, 0)] * 10 for _ in range(600)]
        run = gen.Run("test", 600, "", seed=1, samples=samples, lanes=3)
        sets = [{5: list(paths)}, {5: [None, None, paths[2]]}]
        gen.epoch_plan(run, 0x0040, [125, 425], lambda number: sets[number])
        model = mpr.Model(run.case())
        seen = {}

        def probe(frame, block):
            if frame in (200, 500):
                seen[frame] = ([len(taps) for taps in block.taps], list(block.lane_live),
                               [block.slots[j].state for j in (15, 16, 17)])

        model.probe = probe
        result = model.run()
        self.assertEqual(seen[200], ([1, 1, 1], [True, True, True], [mpr.LIVE] * 3))
        self.assertEqual(seen[500], ([0, 0, 1], [False, False, True], [mpr.FREE, mpr.FREE, mpr.LIVE]))
        self.assertEqual(result.dac[200], (33, -63))
        self.assertEqual(result.dac[500], (11, -21))
        # the ID register carries the lane count
        self.assertEqual(model.block.register(mpr.REG_ID), 0x4D50_5203)


def relock_run(cycle, length, lock, frames, strobe=125, with_set=True):
    # reset at frame 4 with the generator silent until the relock; one path on satellite 1, strobed before it
    # The status packet of a strobe before the relock lies in the reset's register window, so m_axis is not compared.
    run = gen.Run("test", frames, "", seed=1, check_m_axis=False)
    run.resets.append((4, cycle, length))
    for position in range(4 * mpr.FRAME_CYCLES, lock * mpr.FRAME_CYCLES):
        run.overrides[position] = 0
    path = gen.Path(1, 0x0400, 0, 0x2000, 32767, 0x4000, 0)
    if with_set:
        run.tap_set(5, 0x0040, {1: [path, None, None, None]}, after_reset=True)
    run.strobe(strobe, 0x0040)
    return run


class Relock(unittest.TestCase):
    def test_set_committed_before_the_lock(self):
        # release 16*4 + 14 + 32 + 2 = 112, phase 0: binding 126, n = 0 commit 148 before the lock at 201,
        # n = 1 commit 125 + 87 = 212; the taps committed at 148 render from the lock to 211
        run = relock_run(14, 32, 201, 230)
        model = mpr.Model(run.case())
        seen = {}

        def probe(frame, block):
            if frame in (150, 201, 211, 212):
                seen[frame] = [list(taps) for taps in block.taps]

        model.probe = probe
        result = model.run()
        self.assertEqual(result.activations[0]["bind"], 126)
        self.assertIsNone(result.activations[0]["mark"])
        self.assertFalse(any(result.mark))
        self.assertEqual((result.check[200], result.check[201]), (False, True))
        self.assertEqual(seen[150], seen[201])
        self.assertEqual(seen[150], seen[211])
        self.assertNotEqual(seen[150], seen[212])

    def test_rejects_strobe_in_clearing_pass(self):
        # release 16*4 + 14 + 32 + 2 = 112, clearing pass to cycle 192; the decision at frame 11 is cycle 178.
        # No set is sent, so the strobe reports a missing set and nothing else can reject the run.
        run = relock_run(14, 32, 201, 230, strobe=11, with_set=False)
        with self.assertRaises(mpr.ModelError):
            mpr.Model(run.case()).run()

    def test_rejects_pass_after_trailing_lock(self):
        # release 16*4 + 15 + 32 + 2 = 113, phase 15: the block binds one cycle after frame 126 starts and falls a
        # frame behind at the lock, so the n = 1 commit at 212 after the lock at 201 has no single frame
        run = relock_run(15, 32, 201, 230)
        with self.assertRaises(mpr.ModelError):
            mpr.Model(run.case()).run()
        # a run that ends before that commit is accepted
        mpr.Model(relock_run(15, 32, 201, 211).case()).run()


class Vectors(unittest.TestCase):
    def test_rejects_read_across_strobe(self):
        # a STATUS read sent in the strobe's frame has no single correct answer
        path = gen.Path(1, 0x0400, 0, 0, 0, 0x4000, 0)
        run = single_satellite_run(300, (11, -21), [{0: [path, None, None, None]}], [125])
        run.read(124, mpr.REG_STATUS, 1)
        with self.assertRaises(mpr.ModelError):
            mpr.Model(run.case()).run()


if __name__ == "__main__":
    unittest.main()
