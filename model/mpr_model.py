"""Bit-exact frame-level reference model of Duffel-MPR, written from the specification."""

import math

# frame and pass lengths
FRAME_CYCLES = 16
OUT_DELAY = 30
CLEAR_FRAMES = 5
BIND_FRAMES = 5
UPDATE_FRAMES = 17
TICK_FRAMES = 64
SATELLITES = 16
HISTORY_DEPTH = 64
N_MAX = 511

# clk_smp edges from rst_n rising to the first cycle out of reset (reset synchroniser, func mode), and the frame
# cycle of a strobe decision on the bench's grid (capture at the clk_ref edge of frame cycle 0, pulse two cycles on)
RESET_SYNC_EDGES = 2
STROBE_DECISION_CYCLE = 2

# clamp limits of the accumulators
DELAY_MAX = 0xE110_0000
AMPLITUDE_MAX = 0x8000_0000

# clk_smp period, used only to estimate how long the bench takes to send a packet
CLK_SMP_NS = 12.218875
FRAME_NS = FRAME_CYCLES * CLK_SMP_NS

# register addresses
REG_ID = 0
REG_CONTROL = 1
REG_STATUS = 2
REG_COUNTERS = 3
REG_EPOCH = 4
REG_COUNT = 5

# STATUS bits
INPUT_ERROR = 1 << 0
MISSING_SET = 1 << 1
DELAY_CLAMP = 1 << 2
AMPLITUDE_CLAMP = 1 << 3
MALFORMED = 1 << 4
STATUS_DROPPED = 1 << 5
BIRTH_PENDING = 1 << 6
STICKY_BITS = 0x3F

# CONTROL fields
STATUS_ENABLE = 1 << 12

# packet types
TYPE_TAP_SET = 1
TYPE_WRITE = 2
TYPE_READ = 3
TYPE_STATUS = 4

# slot states
FREE = 0
LIVE = 1
DYING = 2
DYING_ENTRY = 3


class ModelError(Exception):
    """A vector set that the specification does not make deterministic, or a value out of its format."""


def sign16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sign8(value):
    value &= 0xFF
    return value - 0x100 if value & 0x80 else value


def round_ratio(numerator, denominator):
    # floor(a/b + 1/2) in exact integers, b > 0
    return (2 * numerator + denominator) // (2 * denominator)


def lagrange(fraction):
    f = fraction
    c_next = round_ratio(-f * (f - 256) * (f - 512), 393216)
    c_0 = round_ratio((f + 256) * (f - 256) * (f - 512), 131072)
    c_1 = round_ratio(-(f + 256) * f * (f - 512), 131072)
    c_2 = round_ratio((f + 256) * f * (f - 256), 393216)
    return (c_next, c_0, c_1, c_2)


def trig_round(x):
    return math.floor(x + 0.5)


COEFFICIENTS = [lagrange(f) for f in range(256)]
COS = [trig_round(2047 * math.cos(2 * math.pi * ph / 1024)) for ph in range(1024)]
SIN = [trig_round(2047 * math.sin(2 * math.pi * ph / 1024)) for ph in range(1024)]


def clamp(value, top):
    # returns the clamped value and whether a clamp happened
    if value < 0:
        return 0, True
    if value > top:
        return top, True
    return value, False


def packet_frames(word_count, host_ps):
    # Conservative time for the bench to send a packet: one idle clk_host cycle
    # after every word, plus the FIFO crossing and the parser.
    return math.ceil(word_count * 2 * host_ps / 1000.0 / FRAME_NS) + 3


def saturate12(value):
    return max(-2048, min(2047, value))


class Slot:
    __slots__ = ("delay", "phase", "word2", "path_id", "state", "fade_count", "fade_length", "bound")

    def __init__(self):
        self.delay = 0
        self.phase = 0
        self.word2 = 0
        self.path_id = 0
        self.state = FREE
        self.fade_count = 0
        self.fade_length = 0
        self.bound = 0


class Case:
    """Everything the bench drives, as the vector files carry it."""

    def __init__(self, frames, gen, strobes, packets, resets=(), host_ps=16000, check_m_axis=True, lanes=4):
        self.frames = frames
        self.gen = gen
        self.strobes = list(strobes)
        self.packets = list(packets)
        self.resets = list(resets)
        self.host_ps = host_ps
        self.check_m_axis = check_m_axis
        self.lanes = lanes


class Packet:
    """One s_axis packet: the frame from which the bench may send it and its (tlast, data) words."""

    def __init__(self, start, words, after_strobe=False, after_reset=False, queued=False):
        self.start = start
        self.words = words
        self.after_strobe = after_strobe
        self.after_reset = after_reset
        self.queued = queued
        self.low = None
        self.high = None
        self.payload_frame = None
        self.header_accepted = False
        self.reads = ()
        self.clears = 0
        self.output_change = False


class Result:
    def __init__(self, frames):
        self.dac = [(0, 0)] * frames
        self.check = [False] * frames
        self.mark = [False] * frames
        self.live_taps = [0] * frames
        self.m_axis = []
        self.activations = []
        self.missing = []
        self.passes = []
        self.answer_packets = 0


def lane_of(number, lanes):
    """Lane of slot number (satellite number // lanes, tap number % lanes): at 2 and 4 lanes the satellite's lane
    (satellite mod lanes), at 3 lanes the tap (lane t renders tap t of every satellite)."""
    if lanes == 3:
        return number % lanes
    return (number // lanes) % lanes


class Block:
    """State of the block and its per-frame behaviour."""

    def __init__(self, lanes=4):
        if lanes not in (2, 3, 4):
            raise ModelError("LANES must be 2, 3 or 4")
        self.lanes = lanes
        self.slot_count = SATELLITES * lanes
        self.epoch_memory = [0] * 512
        self.notes = []
        self.reset()

    # reset of all three domains
    def reset(self):
        lanes = self.lanes
        self.locked = False
        self.lock_frame = None
        self.history = [[] for _ in range(SATELLITES)]
        self.slots = [Slot() for _ in range(self.slot_count)]
        self.pending = [[] for _ in range(SATELLITES)]
        self.tick_base = None
        self.bind_request = None
        self.pass_end = None
        self.commit = None
        self.stall = False
        self.activation = None
        self.taps = [[] for _ in range(lanes)]
        self.lane_live = [False] * lanes
        self.valid = [False, False]
        self.buffer_epoch = [0, 0]
        self.active = 0
        self.last_epoch = 0
        self.seen = False
        self.control = STATUS_ENABLE | (12 << 4) | ((1 << lanes) - 1)
        self.status = 0
        self.missing_count = 0
        self.malformed_count = 0
        self.dropped_count = 0

    def pending_count(self):
        return sum(len(records) for records in self.pending)

    # registers
    def register(self, address):
        if address == REG_ID:
            return 0x4D50_5200 + self.lanes
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status | (BIRTH_PENDING if self.pending_count() else 0)
        if address == REG_COUNTERS:
            return (self.missing_count | (self.malformed_count << 8) | (self.dropped_count << 16)
                    | (min(self.pending_count(), 255) << 24))
        if address == REG_EPOCH:
            return (self.last_epoch | (self.active << 16) | (int(self.valid[0]) << 17)
                    | (int(self.valid[1]) << 18))
        raise ModelError("register %d is not in the map" % address)

    def write_register(self, address, value):
        if address == REG_CONTROL:
            self.control = value & (STATUS_ENABLE | (0x1F << 4) | ((1 << self.lanes) - 1))
        elif address == REG_STATUS:
            self.status &= ~(value & STICKY_BITS)

    def count_malformed(self):
        self.status |= MALFORMED
        self.malformed_count = min(self.malformed_count + 1, 255)

    # record fields
    def record(self, buffer, index):
        base = buffer * 256 + 4 * index
        return self.epoch_memory[base:base + 4]

    @staticmethod
    def record_present(word0):
        return bool(word0 & (1 << 16))

    # tap of one slot, from its state after the visit
    def tap(self, slot):
        if slot.state == FREE:
            return None
        delay_index = slot.delay >> 26
        fraction = (slot.delay >> 18) & 0xFF
        if slot.fade_length == 0:
            envelope = 256
        else:
            envelope = (256 * slot.fade_count) // slot.fade_length
        # live: amplitude accumulator bits 31..16; dying: amplitude at death
        amplitude = slot.word2 >> 16
        scaled = (amplitude * envelope) >> 8
        if not 0 <= scaled <= 0x8000:
            raise ModelError("scaled amplitude out of range")
        phase_index = slot.phase >> 22
        gain_i = (scaled * COS[phase_index] + (1 << 14)) >> 15
        gain_q = (scaled * SIN[phase_index] + (1 << 14)) >> 15
        if not (-2048 <= gain_i <= 2047 and -2048 <= gain_q <= 2047):
            raise ModelError("gain out of 12 bits")
        return (delay_index, COEFFICIENTS[fraction], gain_i, gain_q)

    # binding pass, applied whole at its first frame
    def binding_pass(self):
        lanes = self.lanes
        for satellite in range(SATELLITES):
            self.pending[satellite] = []
            records = []
            for index in range(satellite * lanes, satellite * lanes + lanes):
                word0 = self.record(self.active, index)[0]
                if self.record_present(word0):
                    records.append((index, word0 >> 24, (word0 >> 8) & 0xFF))
            taken = set()
            slots = self.slots[satellite * lanes:satellite * lanes + lanes]
            for slot in slots:
                if slot.state != LIVE:
                    continue
                match = None
                for index, path_id, fade_length in records:
                    if index not in taken and path_id == slot.path_id:
                        match = (index, fade_length)
                        break
                if match is None:
                    slot.state = DYING_ENTRY
                    continue
                taken.add(match[0])
                slot.bound = match[0]
                if slot.fade_count == slot.fade_length:
                    slot.fade_count = match[1]
                    slot.fade_length = match[1]
            for index, path_id, fade_length in records:
                if index in taken:
                    continue
                free = [slot for slot in slots if slot.state == FREE]
                if free:
                    slot = free[0]
                    slot.state = LIVE
                    slot.fade_count = 0
                    slot.fade_length = fade_length
                    slot.path_id = path_id
                    slot.bound = index
                else:
                    self.pending[satellite].append(index)

    # update pass, applied whole at its first frame; taps wait for the commit
    def update_pass(self, n):
        lanes = self.lanes
        clamps = 0
        new_taps = [[] for _ in range(lanes)]
        for number, slot in enumerate(self.slots):
            satellite = number // lanes
            if slot.state == LIVE:
                word0, word1, word2, word3 = self.record(self.active, slot.bound)
                if n == 0:
                    # A start beyond the clamp range loads clamped and sets the status bit.
                    slot.delay, hit = clamp((word1 >> 16) << 16, DELAY_MAX)
                    clamps |= DELAY_CLAMP if hit else 0
                    slot.phase = (word2 >> 16) << 16
                    slot.word2, hit = clamp((word3 >> 16) << 16, AMPLITUDE_MAX)
                    clamps |= AMPLITUDE_CLAMP if hit else 0
                else:
                    slot.delay, hit = clamp(slot.delay + sign16(word1), DELAY_MAX)
                    clamps |= DELAY_CLAMP if hit else 0
                    slot.phase = (slot.phase + (sign16(word2) << 10)) & 0xFFFF_FFFF
                    slot.word2, hit = clamp(slot.word2 + (sign16(word3) << 4), AMPLITUDE_MAX)
                    clamps |= AMPLITUDE_CLAMP if hit else 0
                    slot.fade_count = min(slot.fade_count + 1, slot.fade_length)
            elif slot.state == DYING_ENTRY:
                if slot.fade_length and not slot.fade_count:
                    self.notes.append("slot %d dies during its fade-in at fade count 0" % number)
                phase_rate = self.record(1 - self.active, slot.bound)[2] & 0xFFFF
                slot.word2 = (slot.word2 & 0xFFFF_0000) | phase_rate
                slot.state = DYING if slot.fade_length else FREE
            elif slot.state == DYING:
                # The count saturates at zero, so a slot that died at fade count 0 is freed at its next pass.
                slot.fade_count = max(slot.fade_count - 1, 0)
                if slot.fade_count == 0:
                    slot.state = FREE
                else:
                    slot.phase = (slot.phase + (sign16(slot.word2) << 10)) & 0xFFFF_FFFF
            # A slot that is free before the visit, or that the visit frees, takes the satellite's lowest
            # pending birth in the same visit.
            if slot.state == FREE and self.pending[satellite]:
                index = min(self.pending[satellite])
                self.pending[satellite].remove(index)
                word0, word1, word2, word3 = self.record(self.active, index)
                slot.state = LIVE
                slot.fade_count = 0
                slot.fade_length = (word0 >> 8) & 0xFF
                slot.path_id = word0 >> 24
                slot.bound = index
                slot.delay, hit = clamp(((word1 >> 16) << 16) + n * sign16(word1), DELAY_MAX)
                clamps |= DELAY_CLAMP if hit else 0
                slot.phase = (((word2 >> 16) << 16) + n * (sign16(word2) << 10)) & 0xFFFF_FFFF
                slot.word2, hit = clamp(((word3 >> 16) << 16) + n * (sign16(word3) << 4), AMPLITUDE_MAX)
                clamps |= AMPLITUDE_CLAMP if hit else 0
            tap = self.tap(slot)
            if tap is not None:
                new_taps[lane_of(number, lanes)].append((satellite,) + tap)
        lane_live = [False] * lanes
        for number, slot in enumerate(self.slots):
            if slot.state != FREE:
                lane_live[lane_of(number, lanes)] = True
        return new_taps, lane_live, clamps


class Model:
    """Runs a Case frame by frame and returns the outputs the bench must see."""

    def __init__(self, case):
        self.case = case
        self.block = Block(case.lanes)
        self.result = Result(case.frames)
        self.changes = []
        self.attempts = []
        self.unchecked = set()
        self.probe = None
        self.prelock = None
        self.trailing = None

    def fail(self, message):
        raise ModelError(message)

    def change(self, low, high, registers, source):
        self.changes.append((low, high, registers, source))

    def attempt(self, low, high, bits):
        self.attempts.append((low, high, bits))

    # frame lock after a reset: the first valid satellite-0 sample once the domain runs
    def relock_frame(self, frame, cycle, length):
        gen = self.case.gen
        release = FRAME_CYCLES * frame + cycle + length
        for position in range(release, min(release + 5, len(gen))):
            if gen[position] >> 16 == 0x10:
                self.fail("lock after the reset at frame %d is ambiguous" % frame)
        for position in range(release + 5, len(gen)):
            if gen[position] >> 16 == 0x10:
                if position % FRAME_CYCLES:
                    self.fail("lock after the reset at frame %d leaves the frame grid" % frame)
                return position // FRAME_CYCLES
        return len(gen) // FRAME_CYCLES

    # A strobe between a reset and the relock. The block's frames before the lock start `phase` cycles ahead of
    # the grid's (phase: its frame cycle at the lock cycle), and the lock stretches that frame to 16 + phase
    # cycles, so the frame counts meet. The block binds at its first boundary after the decision, the model's
    # next frame at phase 0 to 13. At 14 and 15 that boundary falls 1 or 2 cycles into the grid's next frame and
    # the lock leaves the block one frame behind, which the model does not follow: no pass may start or commit
    # from such a lock to the next reset (checked in run).
    def prelock_strobe(self, frame):
        if self.prelock is None:
            self.fail("strobe at frame %d while the block is not locked" % frame)
        release, phase = self.prelock
        clear_end = release + CLEAR_FRAMES * FRAME_CYCLES
        if FRAME_CYCLES * frame + STROBE_DECISION_CYCLE < clear_end:
            self.fail("strobe at frame %d is decided before the clearing pass ends" % frame)
        if FRAME_CYCLES - phase <= STROBE_DECISION_CYCLE:
            self.trailing = self.block.lock_frame

    # engine at the frame boundary
    def engine_boundary(self, frame):
        block = self.block
        if block.commit is not None and block.commit[0] == frame:
            _, taps, lane_live, first = block.commit
            block.taps = taps
            block.lane_live = lane_live
            block.commit = None
            if first:
                block.stall = False
                # an n = 0 commit before the relock reaches no output, so it marks no frame
                if block.locked:
                    self.result.mark[frame] = True
                    block.activation["mark"] = frame
                else:
                    block.activation["mark"] = None
        if block.pass_end is not None and frame < block.pass_end:
            return
        block.pass_end = None
        if block.bind_request is not None:
            before = block.pending_count()
            block.binding_pass()
            block.tick_base = frame
            block.bind_request = None
            block.pass_end = frame + BIND_FRAMES
            block.activation["bind"] = frame
            self.result.passes.append(("bind", frame, None))
            if block.pending_count() != before:
                self.change(frame, frame + BIND_FRAMES, {REG_STATUS, REG_COUNTERS}, ("bind", frame))
            return
        if block.tick_base is None:
            return
        offset = frame - (block.tick_base + BIND_FRAMES)
        if offset < 0 or offset % TICK_FRAMES:
            return
        n = min(offset // TICK_FRAMES, N_MAX)
        status_before = (block.register(REG_STATUS), block.register(REG_COUNTERS))
        taps, lane_live, clamps = block.update_pass(n)
        block.status |= clamps
        status_after = (block.register(REG_STATUS), block.register(REG_COUNTERS))
        block.pass_end = frame + UPDATE_FRAMES
        block.commit = (frame + UPDATE_FRAMES, taps, lane_live, n == 0 and offset == 0)
        self.result.passes.append(("update", frame, n))
        if clamps:
            self.attempt(frame, frame + UPDATE_FRAMES, clamps)
        if status_after[0] != status_before[0]:
            self.change(frame, frame + UPDATE_FRAMES, {REG_STATUS}, ("update", frame))
        if status_after[1] != status_before[1]:
            self.change(frame, frame + UPDATE_FRAMES, {REG_COUNTERS}, ("update", frame))

    # input of one frame
    def input_frame(self, frame):
        block = self.block
        gen = self.case.gen
        base = frame * FRAME_CYCLES
        for satellite in range(SATELLITES):
            position = base + satellite
            word = gen[position] if position < len(gen) else 0
            if (word >> 20) & 1 and (word >> 16) & 0xF == satellite:
                sample = (sign8(word >> 8), sign8(word))
            else:
                sample = (0, 0)
                self.attempt(frame, frame, INPUT_ERROR)
                if not block.status & INPUT_ERROR:
                    self.change(frame, frame, {REG_STATUS}, ("input", frame))
                block.status |= INPUT_ERROR
            block.history[satellite].append(sample)

    # strobe decision in frame cycle 2
    def strobe(self, frame, epoch):
        block = self.block
        if not block.locked:
            self.prelock_strobe(frame)
        elif frame < block.lock_frame + 80:
            self.fail("strobe at frame %d is within 80 frames of the lock" % frame)
        if block.bind_request is not None or block.stall:
            self.fail("strobe at frame %d meets the previous activation's passes" % frame)
        inactive = 1 - block.active
        if block.valid[inactive] and block.buffer_epoch[inactive] == epoch:
            block.active = inactive
            block.bind_request = frame
            block.stall = True
            block.activation = {"strobe": frame, "epoch": epoch}
            self.result.activations.append(block.activation)
        else:
            block.status |= MISSING_SET
            block.missing_count = min(block.missing_count + 1, 255)
            block.valid[inactive] = False
            self.result.missing.append((frame, epoch))
            self.attempt(frame, frame, MISSING_SET)
            self.change(frame, frame, {REG_STATUS, REG_COUNTERS}, ("strobe", frame))
        block.last_epoch = epoch
        block.seen = True
        self.change(frame, frame, {REG_EPOCH}, ("strobe", frame))
        if block.control & STATUS_ENABLE:
            words = [(0, (TYPE_STATUS << 28) | (2 << 16) | epoch),
                     (0, block.register(REG_STATUS)),
                     (1, block.register(REG_COUNTERS))]
            self.result.m_axis.extend(words)
            self.result.answer_packets += 1
            self.status_packets.append(frame)

    # one host packet; returns False while a tap set waits for the parser stall
    def host_packet(self, packet, frame):
        block = self.block
        header = packet.words[0][1]
        kind = header >> 28
        length = (header >> 16) & 0xFFF
        field = header & 0xFFFF
        payload = [data for _, data in packet.words[1:]]
        if kind == TYPE_TAP_SET:
            set_words = 64 * block.lanes
            if not packet.header_accepted:
                accepted = length == set_words and (not block.seen or field == (block.last_epoch + 1) & 0xFFFF)
                if not accepted:
                    block.count_malformed()
                    packet.payload_frame = frame
                    return True
                packet.header_accepted = True
            if not payload and "tap set header with tlast and no payload" not in block.notes:
                block.notes.append("tap set header with tlast and no payload")
            # payload writes wait for the parser stall of an activation
            if block.stall:
                return False
            packet.payload_frame = frame
            inactive = 1 - block.active
            block.valid[inactive] = False
            block.buffer_epoch[inactive] = field
            for index, data in enumerate(payload[:set_words]):
                block.epoch_memory[inactive * 256 + index] = data
            if len(payload) == set_words:
                block.valid[inactive] = True
            else:
                block.count_malformed()
            return True
        packet.payload_frame = frame
        in_map = 1 <= length <= 4 and field + length - 1 < REG_COUNT
        if kind == TYPE_WRITE and in_map and len(payload) == length:
            shift_lanes = block.control & 0x1FF
            for offset, data in enumerate(payload):
                block.write_register(field + offset, data)
            if block.control & 0x1FF != shift_lanes:
                packet.output_change = True
            if field <= REG_STATUS < field + length:
                packet.clears = payload[REG_STATUS - field] & STICKY_BITS
            return True
        if kind == TYPE_READ and in_map and not payload:
            words = [(0, header)]
            for offset in range(length):
                words.append((0, block.register(field + offset)))
            words[-1] = (1, words[-1][1])
            self.result.m_axis.extend(words)
            self.result.answer_packets += 1
            packet.reads = set(range(field, field + length))
            return True
        block.count_malformed()
        return True

    # output of one frame
    def output(self, frame):
        block = self.block
        k = frame - block.lock_frame
        fill = min(k + 1, HISTORY_DEPTH)
        oldest = k - fill + 1
        total_i = 0
        total_q = 0
        live = 0
        for lane in range(block.lanes):
            taps = block.taps[lane]
            live += sum(1 for tap in taps if tap[3] or tap[4])
            if not (block.control >> lane) & 1 or not block.lane_live[lane]:
                continue
            partial_i = 0
            partial_q = 0
            for satellite, delay_index, coefficients, gain_i, gain_q in taps:
                history = block.history[satellite]
                c_next, c_0, c_1, c_2 = coefficients
                samples = []
                for age in (3, 2, 1, 0):
                    index = k - age - delay_index
                    samples.append(history[index] if index >= oldest and index >= 0 else (0, 0))
                sum_i = c_2 * samples[0][0] + c_1 * samples[1][0] + c_0 * samples[2][0] + c_next * samples[3][0]
                sum_q = c_2 * samples[0][1] + c_1 * samples[1][1] + c_0 * samples[2][1] + c_next * samples[3][1]
                value_i = (sum_i + 32) >> 6
                value_q = (sum_q + 32) >> 6
                if not (-2048 <= value_i <= 2047 and -2048 <= value_q <= 2047):
                    self.fail("interpolated sample out of 12 bits at frame %d" % frame)
                partial_i += value_i * gain_i - value_q * gain_q
                partial_q += value_i * gain_q + value_q * gain_i
            if not (-(1 << 28) <= partial_i < (1 << 28) and -(1 << 28) <= partial_q < (1 << 28)):
                self.fail("lane partial out of 29 bits at frame %d" % frame)
            total_i += partial_i
            total_q += partial_q
        shift = (block.control >> 4) & 0x1F
        if shift:
            total_i = (total_i + (1 << (shift - 1))) >> shift
            total_q = (total_q + (1 << (shift - 1))) >> shift
        self.result.dac[frame] = (saturate12(total_i), saturate12(total_q))
        self.result.live_taps[frame] = live

    def run(self):
        case = self.case
        block = self.block
        result = self.result
        frames = case.frames
        strobes = {}
        for frame, epoch in case.strobes:
            if frame in strobes:
                self.fail("two strobes in frame %d" % frame)
            strobes[frame] = epoch
        resets = {frame: (cycle, length) for frame, cycle, length in case.resets}
        self.status_packets = []
        self.reset_spans = []
        if not case.gen or case.gen[0] >> 16 != 0x10:
            self.fail("the first generator cycle must be a valid satellite-0 sample (frame lock)")
        block.lock_frame = 0
        block.locked = True
        queue = list(case.packets)
        next_packet = 0
        for frame in range(frames):
            # reset
            if frame in resets:
                cycle, length = resets[frame]
                if length < 32:
                    self.fail("reset at frame %d is shorter than 32 cycles" % frame)
                lock = self.relock_frame(frame, cycle, length)
                self.reset_spans.append((frame, lock))
                release = FRAME_CYCLES * frame + cycle + length + RESET_SYNC_EDGES
                self.prelock = (release, (lock * FRAME_CYCLES - release) % FRAME_CYCLES)
                self.trailing = None
                block.reset()
                block.lock_frame = lock
                for unchecked in range(frame - 1, lock):
                    self.unchecked.add(unchecked)
                self.change(frame, lock + 1, {REG_STATUS, REG_COUNTERS, REG_EPOCH, REG_CONTROL}, ("reset", frame))
                self.attempt(frame, lock + 1, STICKY_BITS)
            if not block.locked and block.lock_frame == frame:
                block.locked = True
                block.history = [[] for _ in range(SATELLITES)]

            commit_before = block.commit
            passes_before = len(result.passes)
            self.engine_boundary(frame)
            if self.trailing is not None and frame >= self.trailing:
                if block.commit is not commit_before or len(result.passes) != passes_before:
                    self.fail("engine pass or commit at frame %d after a lock whose pre-lock frames trail the grid"
                              % frame)
            if block.locked:
                self.input_frame(frame)
            if frame in strobes:
                self.strobe(frame, strobes[frame])

            # host packets, in order
            while next_packet < len(queue):
                packet = queue[next_packet]
                if packet.low is None:
                    if packet.start > frame:
                        break
                    packet.low = frame
                if not self.host_packet(packet, frame):
                    break
                previous_high = queue[next_packet - 1].high if next_packet else 0
                begin = max(packet.payload_frame, packet.low, previous_high)
                packet.high = begin + packet_frames(len(packet.words), case.host_ps)
                if packet.output_change:
                    for unchecked in range(packet.low - 1, packet.high + 3):
                        self.unchecked.add(unchecked)
                next_packet += 1

            if block.locked:
                self.output(frame)
                result.check[frame] = frame not in self.unchecked
            if self.probe is not None:
                self.probe(frame, block)
        for frame in self.unchecked:
            if 0 <= frame < frames:
                result.check[frame] = False
        if next_packet < len(queue):
            self.fail("packet %d was never processed" % next_packet)
        self.verify()
        return result

    # checks that make the vectors deterministic at frame granularity
    def verify(self):
        case = self.case
        result = self.result
        if self.block.notes:
            self.fail("the specification does not decide: " + "; ".join(self.block.notes))
        strobe_frames = sorted(frame for frame, _ in case.strobes)
        previous_high = 0
        for number, packet in enumerate(case.packets):
            low, high = packet.low, packet.high
            name = "packet %d (start %d)" % (number, packet.start)
            if packet.start < previous_high and not (packet.after_reset or packet.queued):
                self.fail("%s starts before the previous packet ends at %d" % (name, previous_high))
            previous_high = high
            if high >= case.frames - 4:
                self.fail("%s does not end before the run ends" % name)
            for frame in strobe_frames:
                if low <= frame <= high + 2:
                    self.fail("%s overlaps the strobe at frame %d" % (name, frame))
                if frame < packet.start and packet.start < frame + 45 and not packet.after_strobe:
                    self.fail("%s starts within 45 frames after the strobe at %d" % (name, frame))
                if packet.words[0][1] >> 28 == TYPE_TAP_SET and packet.start < frame < packet.start + 120:
                    self.fail("%s is a tap set less than 120 frames before the strobe at %d" % (name, frame))
            for reset_frame, lock in self.reset_spans:
                if packet.after_reset and reset_frame < packet.start <= lock:
                    continue
                if low <= lock + 1 and high >= reset_frame - 8:
                    self.fail("%s overlaps the reset at frame %d" % (name, reset_frame))
            if case.check_m_axis:
                for register in packet.reads:
                    for change_low, change_high, registers, source in self.changes:
                        if packet.after_reset and source[0] == "reset" and source[1] < packet.start:
                            continue
                        if register in registers and change_low <= high and change_high >= low:
                            self.fail("%s reads register %d while %s changes it" % (name, register, source))
            clears = packet.clears
            if clears:
                for attempt_low, attempt_high, bits in self.attempts:
                    if bits & clears and attempt_low <= high and attempt_high >= low:
                        self.fail("%s clears STATUS bits that are set within its window" % name)
        if case.check_m_axis:
            for frame in self.status_packets:
                for change_low, change_high, registers, source in self.changes:
                    if source == ("strobe", frame):
                        continue
                    if registers & {REG_STATUS, REG_COUNTERS} and change_low <= frame <= change_high:
                        self.fail("status packet at frame %d meets a change by %s" % (frame, source))
                for reset_frame, lock in self.reset_spans:
                    if reset_frame - 8 <= frame <= reset_frame:
                        self.fail("status packet at frame %d is lost in the reset" % frame)
        for reset_frame, lock in self.reset_spans:
            for frame in strobe_frames:
                if reset_frame - 40 <= frame <= reset_frame:
                    self.fail("strobe at frame %d is too close to the reset at %d" % (frame, reset_frame))
        for activation in result.activations:
            if "mark" not in activation:
                self.fail("activation at frame %d reaches no commit" % activation["strobe"])
            if activation["mark"] is None:
                activation["latency"] = None
                continue
            if not result.check[activation["mark"]]:
                self.fail("marked frame %d is not checked" % activation["mark"])
            # from the clk_ref edge at frame cycle 0 to the edge that ends the dac_valid cycle
            activation["latency"] = FRAME_CYCLES * (activation["mark"] - activation["strobe"]) + OUT_DELAY + 1


def run_case(case):
    return Model(case).run()
