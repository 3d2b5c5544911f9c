import numpy as np

FINGERS = 8
SECTORS = 6
PN_PERIOD = 32768
HALF_SLOT = 1024
HALF_BAND = np.array([-1, 0, 9, 16, 9, 0, -1], dtype=np.int64)

# STATUS BITS
FRAME_ERR = 1 << 0
FRAME_MISS = 1 << 1
STROBE_ERR = 1 << 4
LATE_SYMBOL = 1 << 5

# REGISTERS
REG_SERVING = 0x04
REG_DESKEW_LAG = 0x05
REG_SYM_SHIFT = 0x06
REG_MAC_INDEX = 0x08
REG_DRC_THR = 0x10
REG_FINGER = 0x40

# CHIP INDICES OF A HALF SLOT
PILOT_CHIPS = np.arange(464, 560)
DATA_PERIODS = np.r_[0:400, 624:1024].reshape(50, 16)
MAC_GROUPS = np.r_[400:464, 560:624].reshape(8, 16)

# Margins, in frames, kept around the points where the specification fixes an order of
# events only to within a few frames. A case that falls inside one is rejected.
REPORT_MARGIN = 8
LATE_MARGIN = 5

# A commit is ready this many wr_chip changes after its FCTL write, and the write is kept
# this many chips inside the span in which the commit takes effect at the chosen start event.
COMMIT_READY = 8
COMMIT_MARGIN = 16

# Pilot filter weights (w0, w1, w2) of the current burst and the two before it, by count of
# valid history bursts. The frozen chip's filter is kept for comparison.
PILOT_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 1, 1))
TWO_BURST_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 2, 0))

# Decision points of the MAC decoder and the DRC selector. The decision-point chip decides at
# a fixed system time. Release 1.1 decided at the reference path's offset 1000, which is kept
# to show what it sends.
FIXED_POINT = "fixed"
REFERENCE_POINT = "reference"


class CaseError(Exception):
    pass


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def popcount(value):
    return bin(value).count("1")


def walsh_matrix(size):
    return np.array([[1 - 2 * (popcount(w & t) & 1) for t in range(size)] for w in range(size)],
                    dtype=np.int64)


WALSH16 = walsh_matrix(16)


def short_codes():
    # Positions 0..32766 follow the recurrences from the window (1, 0, ..., 0), and
    # position 32767 is the inserted zero. A term x^e of a characteristic polynomial of
    # degree 15 is the delay 15 - e of its recurrence.
    taps_i = (2, 6, 7, 8, 10, 15)
    taps_q = (3, 4, 5, 9, 10, 11, 12, 15)
    codes = []
    for taps in (taps_i, taps_q):
        bits = np.zeros(15 + PN_PERIOD, dtype=np.int64)
        bits[0] = 1
        for n in range(15, 15 + PN_PERIOD - 1):
            value = 0
            for tap in taps:
                value ^= int(bits[n - tap])
            bits[n] = value
        sequence = bits[15:]
        if not (sequence[PN_PERIOD - 16] == 1 and not sequence[PN_PERIOD - 15:].any()):
            raise AssertionError("short code window does not return to its start")
        codes.append(sequence)
    return codes[0], codes[1]


class Registers:
    def __init__(self, writes):
        self.serving = 0
        self.deskew_lag = 64
        self.sym_shift = 4
        self.mac_index = [0] * SECTORS
        self.drc_thr = [0] * 16
        self.fingers = [dict(enable=0, track=0, sector=0, delay=0, offset=0)
                        for _ in range(FINGERS)]
        self.shadow = [dict(delay=0, offset=0) for _ in range(FINGERS)]
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        """Apply one register write. Returns the finger that an FCTL write commits, else None."""
        if address == REG_SERVING:
            self.serving = data & 7
        elif address == REG_DESKEW_LAG:
            self.deskew_lag = min(data & 0xFF, 200)
        elif address == REG_SYM_SHIFT:
            self.sym_shift = data & 0xF
        elif REG_MAC_INDEX <= address < REG_MAC_INDEX + SECTORS:
            self.mac_index[address - REG_MAC_INDEX] = data & 0x3F
        elif REG_DRC_THR < address < REG_DRC_THR + 16:
            self.drc_thr[address - REG_DRC_THR] = data & 0xFFFF
        elif REG_FINGER <= address < REG_FINGER + 4 * FINGERS:
            finger = (address - REG_FINGER) >> 2
            field = address & 3
            if field == 0:
                self.fingers[finger] = dict(enable=data & 1, track=(data >> 1) & 1,
                                            sector=(data >> 2) & 7, **self.shadow[finger])
                return finger
            if field == 1:
                self.shadow[finger]["delay"] = data & 0x3FF
            elif field == 2:
                self.shadow[finger]["offset"] = data & 0x1FF
        return None


def receive(lines, strobes, tail_groups, tail_fill=None):
    """Groups (I0, Q0, I1, Q1) as smp_rx takes them, the aligning group and the status bits.

    The bus holds zeros without smp_frame after the last line, and smp_rx still takes them
    as groups. tail_fill replaces them, to show that no expected output depends on them.
    """
    status = 0
    groups = []
    group_end_lines = []
    started = False
    count = 3
    partial = []
    for index, line in enumerate(lines):
        frame = (line >> 8) & 1
        byte = line & 0xFF
        value = byte - 256 if byte & 0x80 else byte
        if frame:
            if started and count != 3:
                status |= FRAME_ERR
            started = True
            count = 0
            partial = [value]
        elif not started:
            continue
        else:
            count = (count + 1) & 3
            if count == 0:
                status |= FRAME_MISS
                partial = []
            partial.append(value)
        if count == 3:
            groups.append(partial)
            group_end_lines.append(index)

    # TRAILING BUS
    if started and tail_groups > 0:
        status |= FRAME_MISS
        if count != 3:
            groups.append(partial + [0] * (3 - count))
            group_end_lines.append(len(lines) + 2 - count)
        fill = np.zeros((tail_groups, 4), dtype=np.int64) if tail_fill is None else tail_fill
        groups.extend(fill.tolist())
    group_array = np.array(groups, dtype=np.int64).reshape(-1, 4)

    # SLOT STROBE TAGS
    end_lines = np.array(group_end_lines)
    tags = []
    for line in strobes:
        tagged = int(np.searchsorted(end_lines, line + 3))
        if tagged < len(end_lines):
            tags.append(tagged)
    if not tags:
        raise CaseError("no slot strobe tags a group, so the chip never aligns")
    tag = tags[0]
    for later in tags[1:]:
        chip = ((later - tag) // 8) % PN_PERIOD
        if chip not in (PN_PERIOD - 1, 0, 1):
            status |= STROBE_ERR
    return group_array, tag, status


def decimate(groups, tag):
    """Half-band decimation of the four components, z[m] for m >= 0."""
    history = groups.shape[0]
    outputs = (history - tag - 4) // 2 + 1
    z = np.zeros((outputs, 4), dtype=np.int64)
    for component in range(4):
        filtered = np.convolve(groups[:, component], HALF_BAND)
        # full convolution index j holds input sample n = j - tag; z[m] needs n = 2m + 3
        centre = tag + 3 + 2 * np.arange(outputs)
        z[:, component] = np.clip((filtered[centre] + 16) // 32, -127, 127)
    return z


def despread(x_i, x_q, code_i, code_q):
    return x_i * code_i + x_q * code_q, x_q * code_i - x_i * code_q


def complex_weight(d_i, d_q, e_i, e_q):
    # d * conj(E)
    return d_i * e_i + d_q * e_q, d_q * e_i - d_i * e_q


class Stream:
    def __init__(self, weights=PILOT_WEIGHTS):
        self.weights = weights
        self.count = 0
        self.previous_sum = (0, 0)
        self.older_sum = (0, 0)
        self.previous_diff = (0, 0)
        self.older_diff_size = 0

    def report(self, pilot_sum, pilot_diff, first):
        if first:
            self.count = 0
        count = self.count
        size = lambda v: (v[0] // 16) ** 2 + (v[1] // 16) ** 2

        # THREE-BURST FILTER
        # E, S and N take the same weights: F = floor(A / 4) gives E and S, and N weights
        # |Dp|16 of the current report and the two before it.
        w0, w1, w2 = self.weights[count]
        accumulated = tuple(w0 * p + w1 * q + w2 * r
                            for p, q, r in zip(pilot_sum, self.previous_sum, self.older_sum))
        for part in accumulated:
            if not -(1 << 17) <= part < (1 << 17):
                raise AssertionError("pilot filter sum outside 18 bits")
        estimate = tuple(int(saturate(part // 512, 8)) for part in accumulated)
        filtered = tuple(part // 4 for part in accumulated)
        signal = size(filtered)
        previous_diff_size = size(self.previous_diff)
        noise = (w0 * size(pilot_diff) + w1 * previous_diff_size + w2 * self.older_diff_size) // 4

        # A first report leaves the bursts before it in place, as the RAM words do, and the
        # weights keep them out until they are valid again.
        self.older_sum = self.previous_sum
        self.older_diff_size = previous_diff_size
        self.previous_sum = pilot_sum
        self.previous_diff = pilot_diff
        self.count = min(count + 1, 2)
        return estimate, int(signal), int(noise), count


def finger_half_slot(z, codes, half_slot, delay, offset):
    """Despread one half slot of one finger: pilot sums and Walsh outputs per antenna."""
    chips = HALF_SLOT * half_slot + np.arange(HALF_SLOT)
    early = 4 * chips + delay - 2
    if early[0] < 0:
        raise CaseError("half slot %d at delay %d reads a ring word before chip 0"
                        % (half_slot, delay))
    if early[-1] + 4 >= z.shape[0]:
        raise CaseError("half slot %d reads past the generated samples" % half_slot)
    position = (chips - 64 * offset) % PN_PERIOD
    code_i = 1 - 2 * codes[0][position]
    code_q = 1 - 2 * codes[1][position]

    result = dict(antennas=[])
    for antenna in range(2):
        despread_samples = {}
        for name, index in (("early", early), ("on", early + 2), ("late", early + 4)):
            despread_samples[name] = despread(z[index, 2 * antenna], z[index, 2 * antenna + 1],
                                              code_i, code_q)
            # The symmetric clip of the decimator keeps every despread value inside 9 bits.
            if max(part.max() for part in despread_samples[name]) > 255:
                raise CaseError("half slot %d despreads a value of 256" % half_slot)
        on_i, on_q = despread_samples["on"]
        sums = {}
        for name in ("early", "on", "late"):
            y_i, y_q = despread_samples[name]
            sums[name] = (int(y_i[PILOT_CHIPS].sum()), int(y_q[PILOT_CHIPS].sum()))
        first_half = (int(on_i[464:512].sum()), int(on_q[464:512].sum()))
        second_half = (int(on_i[512:560].sum()), int(on_q[512:560].sum()))
        diff = (first_half[0] - second_half[0], first_half[1] - second_half[1])
        for value in sums["on"] + diff + sums["early"] + sums["late"]:
            if not -32768 <= value <= 32767:
                raise AssertionError("pilot sum outside 16 bits")

        data = (on_i[DATA_PERIODS] @ WALSH16.T, on_q[DATA_PERIODS] @ WALSH16.T)
        mac = (on_i[MAC_GROUPS] @ WALSH16.T, on_q[MAC_GROUPS] @ WALSH16.T)
        result["antennas"].append(dict(sum=sums["on"], diff=diff, early=sums["early"],
                                       late=sums["late"], data=data, mac=mac))
    return result


def track(delay, antennas):
    magnitude = lambda name: sum(abs(part) for antenna in antennas for part in antenna[name])
    early = magnitude("early")
    late = magnitude("late")
    if early > late + late // 4:
        return max(delay - 1, 0), early, late
    if late > early + early // 4:
        return min(delay + 1, 1023), early, late
    return delay, early, late


def chip_lag(delay):
    return (delay - 2) // 4


def start_event(half_slot, delay):
    """wr_chip value at which a finger at this delay starts the half slot."""
    return HALF_SLOT * half_slot + 562 + chip_lag(delay)


def period_offset(period):
    """Chips from V(k) to the readout of the period, Q(p)."""
    return 116 + 16 * period if period < 25 else 644 + 16 * (period - 25)


class Timeline:
    """A register that the case writes while it runs, as (chip, tolerance, value) landings.

    A write lands while wr_chip holds its chip, give or take its tolerance. side -1 and 1
    move every landing to the ends of its tolerance, so that a rule that gives one outcome
    at both ends and at the nominal chip holds wherever the writes land."""

    SIDES = (-1, 0, 1)

    def __init__(self, initial, writes=()):
        self.initial = initial
        self.writes = sorted(writes)

    def segments(self, side=0):
        """(first chip, value) in time order."""
        result = [(-PN_PERIOD, self.initial)]
        for chip, tolerance, value in self.writes:
            result.append((chip + side * tolerance, value))
        return result

    def value_at(self, chip, side=0):
        value = self.initial
        for first, segment_value in self.segments(side):
            if chip >= first:
                value = segment_value
        return value

    def values_between(self, low, high):
        """Every value that the register can hold at a chip from low to high."""
        values = set()
        for side in self.SIDES:
            segments = self.segments(side)
            for index, (first, value) in enumerate(segments):
                end = segments[index + 1][0] if index + 1 < len(segments) else PN_PERIOD * 2
                if first <= high and end > low:
                    values.add(value)
        return values


def readout_chip(half_slot, period, lag, side=0):
    """wr_chip at which the period is read out: its time at the lag in use, or at once
    when a write of DESKEW_LAG moves that time into the past."""
    base = HALF_SLOT * half_slot + 562 + period_offset(period)
    segments = lag.segments(side)
    for index, (first, value) in enumerate(segments):
        end = segments[index + 1][0] if index + 1 < len(segments) else PN_PERIOD * 2
        chip = max(first, base + value)
        if chip < end:
            return chip
    raise AssertionError("no readout chip")


def readout_span(half_slot, period, lag):
    chips = [readout_chip(half_slot, period, lag, side) for side in Timeline.SIDES]
    return min(chips), max(chips)


def finger_schedule(index, setup, commits, half_slots):
    """Settings of a finger by half slot under commits that land at given chips.

    A commit is ready when wr_chip has changed eight times after its FCTL write. Until then
    the start events of the settings in use count, and after that only the start events of
    the committed delay, of which the first that finds the finger idle or with at most one
    word left applies the commit. A later FCTL write replaces a commit that has not taken
    effect. Returns the settings of each half slot (None while the finger is stopped), the
    half slots whose reports are marked first, and the delay in use at the end."""
    events = {}
    for commit in commits:
        events.setdefault(commit["chip"], []).append(commit)
    active = dict(enable=0, track=0, sector=0, delay=0, offset=0)
    pending = dict(setup)
    ready = 0
    started = None
    schedule = [None] * half_slots
    first = set()
    end = HALF_SLOT * half_slots + 562 + 256
    for chip in range(end):
        few_left = started is None or chip >= started + HALF_SLOT - 1
        if pending is not None and chip >= ready:
            delay = pending["delay"]
            offset = chip - 562 - chip_lag(delay)
            if offset >= 0 and offset % HALF_SLOT == 0 and few_left:
                active = pending
                pending = None
                if active["enable"]:
                    k = offset // HALF_SLOT
                    if k < half_slots:
                        schedule[k] = dict(active)
                    first.add(k)
                    started = chip
        elif active["enable"]:
            offset = chip - 562 - chip_lag(active["delay"])
            if offset >= 0 and offset % HALF_SLOT == 0 and few_left:
                k = offset // HALF_SLOT
                if k < half_slots:
                    schedule[k] = dict(active)
                started = chip
        for commit in events.get(chip, []):
            pending = dict(commit["settings"])
            ready = chip + COMMIT_READY
        if started is not None and chip >= started + HALF_SLOT and not active["enable"]:
            started = None
    for settings in schedule:
        if settings is not None and settings["track"]:
            raise CaseError("finger %d tracks while it has timed commits, so its start events "
                            "depend on its path" % index)
    return schedule, first, active["delay"]


def timed_schedules(setup_fingers, timed, half_slots):
    """Schedules of the fingers that timed commits move, the same wherever each write lands
    inside its tolerance."""
    commits = {}
    for item in timed:
        if item.get("settings") is not None:
            commits.setdefault(item["finger"], []).append(item)
    schedules = {}
    for index, finger_commits in commits.items():
        outcomes = set()
        result = None
        for side in Timeline.SIDES:
            moved = [dict(commit, chip=commit["chip"] + side * commit["tolerance"])
                     for commit in finger_commits]
            schedule, first, delay = finger_schedule(index, setup_fingers[index], moved,
                                                     half_slots)
            key = (repr(schedule), tuple(sorted(first)), delay)
            outcomes.add(key)
            if side == 0:
                result = (schedule, first, delay)
        if len(outcomes) != 1:
            raise CaseError("the commits of finger %d take effect at other start events "
                            "within the tolerance of their writes" % index)
        schedules[index] = result
    return schedules


def run(lines, strobes, writes, half_slots, tail_groups=None, tail_fill=None, trace=None,
        settled_end=True, moves=(), clear_on_commit=True, pilot_weights=PILOT_WEIGHTS,
        decision_point=FIXED_POINT, timed=()):
    """Compute what the chip sends for a sample stream, its slot strobes and register writes.

    half_slots is the number of whole half slots expected on the symbol port. The feedback
    words of the slots that these half slots complete are returned with them. moves lists
    (half slot, finger register writes) of commits made while the case runs, each taking
    effect at the start event of that half slot. timed lists writes that land at a given
    wr_chip: SERVING and DESKEW_LAG, and finger commits with their settings. clear_on_commit
    False keeps the pilot history across a commit, which shows what a chip without the first
    flag would send. pilot_weights TWO_BURST_WEIGHTS gives what the frozen chip's pilot
    filter would send. decision_point REFERENCE_POINT gives what release 1.1, which decides
    on the reference path, would send.
    """
    registers = Registers(writes)
    codes = short_codes()
    run_half_slots = half_slots + 2
    if tail_groups is None:
        tail_groups = 8 * (HALF_SLOT * run_half_slots + 2048)
    groups, tag, status = receive(lines, strobes, tail_groups, tail_fill)
    z = decimate(groups, tag)

    serving_line = Timeline(registers.serving, [(item["chip"], item["tolerance"], item["value"] & 7)
                                                for item in timed if item.get("register") == REG_SERVING])
    lag_line = Timeline(registers.deskew_lag, [(item["chip"], item["tolerance"], min(item["value"] & 0xFF, 200))
                                               for item in timed if item.get("register") == REG_DESKEW_LAG])
    for item in timed:
        if item.get("register") not in (None, REG_SERVING, REG_DESKEW_LAG):
            raise CaseError("register %02x is written at a chip; only SERVING, DESKEW_LAG and "
                            "finger commits are" % item["register"])
    schedules = timed_schedules(registers.fingers, timed, run_half_slots)

    configured = [f for f, cfg in enumerate(registers.fingers) if cfg["enable"] or f in schedules]
    current = {f: dict(registers.fingers[f]) for f in configured}
    streams = {(f, a): Stream(pilot_weights) for f in configured for a in range(2)}
    fresh = set(configured)
    last_event = {f: 0 for f in configured}

    move_writes = {}
    for half_slot, commit_writes in moves:
        if not 1 <= half_slot < half_slots:
            raise CaseError("a commit at half slot %d falls outside half slots 1 to %d"
                            % (half_slot, half_slots - 1))
        for address, _ in commit_writes:
            if not REG_FINGER <= address < REG_FINGER + 4 * FINGERS:
                raise CaseError("register %02x written while the case runs; only finger "
                                "registers are timed by the model" % address)
            if (address - REG_FINGER) >> 2 in schedules:
                raise CaseError("finger %d has both timed commits and commits by half slot"
                                % ((address - REG_FINGER) >> 2))
        move_writes.setdefault(half_slot, []).extend(commit_writes)

    # RAKE AND PILOT ESTIMATOR
    reports = []
    delays = {f: [] for f in configured}
    steps = {f: [] for f in configured}
    commits = []
    for k in range(run_half_slots):
        committed = []
        for address, data in move_writes.get(k, []):
            finger = registers.write(address, data)
            if finger is not None:
                if finger not in current:
                    raise CaseError("finger %d is committed while the case runs but was not "
                                    "set up before it" % finger)
                if finger in committed:
                    raise CaseError("finger %d has two commits at half slot %d" % (finger, k))
                committed.append(finger)
        for finger in committed:
            new = dict(registers.fingers[finger])
            first_write, last_write = commit_window(finger, k, new, current[finger],
                                                    delays[finger], steps[finger],
                                                    last_event[finger])
            commits.append(dict(finger=finger, half_slot=k, first_write=first_write,
                                last_write=last_write))
            last_event[finger] = start_event(k, new["delay"])
            current[finger] = new
            if clear_on_commit:
                fresh.add(finger)
        for index, (schedule, first, _) in schedules.items():
            current[index] = dict(schedule[k]) if schedule[k] is not None else dict(enable=0)
            if k in first and clear_on_commit:
                fresh.add(index)

        hslot = {}
        for index in configured:
            finger = current[index]
            if not finger["enable"]:
                delays[index].append(None)
                steps[index].append(0)
                continue
            delay = finger["delay"]
            delays[index].append(delay)
            last_event[index] = start_event(k, delay)
            result = finger_half_slot(z, codes, k, delay, finger["offset"])
            result["sector"] = finger["sector"]
            for antenna in range(2):
                values = result["antennas"][antenna]
                estimate, signal, noise, count = streams[(index, antenna)].report(
                    values["sum"], values["diff"], first=index in fresh)
                values.update(estimate=estimate, signal=signal, noise=noise, count=count)
            fresh.discard(index)
            if finger["track"]:
                new_delay, early, late = track(delay, result["antennas"])
                steps[index].append(new_delay - delay)
                if trace:
                    trace("half slot %d finger %d delay %d early %d late %d -> %d"
                          % (k, index, delay, early, late, new_delay))
                finger["delay"] = new_delay
            else:
                steps[index].append(0)
            hslot[index] = result
        reports.append(hslot)

    # COMBINER
    # A half slot is sent when, by the readout of its period 0, a finger whose sector was
    # SERVING when its report arrived has reported its pilot for it. Data transfers count for
    # the sector that is SERVING when they arrive.
    symbols = []
    combined = []
    sent_half_slots = 0
    late_transfers = False
    for k in range(half_slots):
        accumulator = [np.zeros((50, 16), dtype=np.int64), np.zeros((50, 16), dtype=np.int64)]
        magnitude = [np.zeros((50, 16), dtype=np.int64), np.zeros((50, 16), dtype=np.int64)]
        first_readout, last_readout = readout_span(k, 0, lag_line)
        send = False
        contributors = []
        for index, result in reports[k].items():
            event = start_event(k, delays[index][k])
            report = event + 97
            serving_values = serving_line.values_between(report - REPORT_MARGIN, report + REPORT_MARGIN)
            if len(serving_values) != 1:
                raise CaseError("finger %d reports half slot %d within %d chips of a SERVING write"
                                % (index, k, REPORT_MARGIN))
            if result["sector"] in serving_values:
                if report + REPORT_MARGIN < first_readout:
                    send = True
                elif report - REPORT_MARGIN <= last_readout:
                    raise CaseError("finger %d reports half slot %d within %d chips of the readout "
                                    "of its period 0" % (index, k, REPORT_MARGIN))
            data_serving = serving_line.values_between(event + 97, event + HALF_SLOT + 8)
            if result["sector"] not in data_serving:
                continue
            if len(data_serving) != 1:
                contributors.append((index, None))
                continue
            spans = [readout_span(k, p, lag_line) for p in range(50)]
            earliest = min(first - HALF_SLOT * k - 562 - period_offset(p) for p, (first, _) in enumerate(spans))
            latest = max(last - HALF_SLOT * k - 562 - period_offset(p) for p, (_, last) in enumerate(spans))
            behind_early = chip_lag(delays[index][k]) - earliest
            behind_late = chip_lag(delays[index][k]) - latest
            if behind_late >= LATE_MARGIN:
                late_transfers = True
                continue
            if behind_early > 0:
                raise CaseError("finger %d ends its periods of half slot %d within %d frames "
                                "of the deskew readout" % (index, k, LATE_MARGIN))
            contributors.append((index, result))
        if send and any(result is None for _, result in contributors):
            raise CaseError("a SERVING write falls inside the data of half slot %d, which is sent" % k)
        for index, result in contributors:
            if result is None:
                continue
            v_i = 0
            v_q = 0
            for antenna in result["antennas"]:
                w_i, w_q = complex_weight(antenna["data"][0], antenna["data"][1],
                                          *antenna["estimate"])
                v_i = v_i + w_i
                v_q = v_q + w_q
            for part, v in enumerate((v_i, v_q)):
                u = saturate(v // 64, 16)
                accumulator[part] = saturate(accumulator[part] + u, 16)
                magnitude[part] += np.abs(u)
        if max(magnitude[0].max(), magnitude[1].max()) > 32767:
            raise CaseError("deskew sums of half slot %d may saturate, so their value "
                            "depends on the order of the fingers" % k)
        shift = registers.sym_shift
        out_i = saturate(accumulator[0] >> shift, 8)
        out_q = saturate(accumulator[1] >> shift, 8)
        combined.append((out_i, out_q))
        if not send:
            continue
        sent_half_slots += 1
        for p in range(50):
            for w in range(16):
                symbols.append(((1 if p == 0 and w == 0 else 0) << 8) | (int(out_i[p, w]) & 0xFF))
                symbols.append(int(out_q[p, w]) & 0xFF)
    if late_transfers:
        status |= LATE_SYMBOL

    # MAC DECODER AND DRC SELECTOR
    feedback = []
    decisions = []
    for n in range(half_slots // 2):
        lag = lag_line.value_at(decision_time(n, 0))
        taken_back = check_decision_order(reports, delays, n, decision_time(n, lag, decision_point),
                                          early_reports=decision_point == REFERENCE_POINT)
        rpc_bits = [0] * SECTORS
        lock_bits = [0] * SECTORS
        drc = [0] * SECTORS
        for sector in range(SECTORS):
            members = [f for f, result in reports[2 * n + 1].items() if result["sector"] == sector]
            if not members:
                continue
            index = registers.mac_index[sector]
            high, low = index >> 4, index & 15
            rpc_sum = 0
            lock_sum = 0
            signal = 0
            noise = 0
            for k in (2 * n, 2 * n + 1):
                for result in reports[k].values():
                    if result["sector"] != sector:
                        continue
                    for g in range(8):
                        sign = 1 - 2 * (popcount(high & (g % 4)) & 1)
                        v_i = 0
                        v_q = 0
                        for antenna in result["antennas"]:
                            w_i, w_q = complex_weight(int(antenna["mac"][0][g, low]),
                                                      int(antenna["mac"][1][g, low]),
                                                      *antenna["estimate"])
                            v_i += w_i
                            v_q += w_q
                        rpc_sum += sign * (v_i // 64)
                        lock_sum += sign * (v_q // 64)
            counted = [f for f in members if f not in taken_back]
            for f in counted:
                for antenna in reports[2 * n + 1][f]["antennas"]:
                    signal += antenna["signal"]
                    noise += antenna["noise"]
            rpc_bits[sector] = 1 if rpc_sum < 0 else 0
            lock_bits[sector] = 1 if lock_sum >= 0 else 0
            # A sector that hears nothing (S and N both 0) has no SINR and counts no threshold.
            if counted and (signal or noise):
                drc[sector] = sum(1 for k in range(1, 16)
                                  if 16 * signal >= registers.drc_thr[k] * noise)
            decisions.append(dict(slot=n, sector=sector, rpc_sum=rpc_sum, lock_sum=lock_sum,
                                  signal=signal, noise=noise, drc=drc[sector]))
        best = max(range(SECTORS), key=lambda j: (drc[j], -j))
        value = drc[best]
        cover = best + 1 if value else 0
        word = cover << 13
        for sector in range(SECTORS):
            word |= rpc_bits[sector] << (2 * sector + 1)
            word |= lock_bits[sector] << (2 * sector)
        feedback.append((value << 16) | word)

    # FINGER STATUS
    fstat = []
    for index in configured:
        if settled_end and (steps[index][half_slots - 1] or steps[index][half_slots]):
            raise CaseError("finger %d still steps near the end of the case, so FSTAT "
                            "depends on when it is read" % index)
        if delays[index][half_slots] is not None:
            fstat.append(delays[index][half_slots] | (1 << 15))
        elif index in schedules:
            fstat.append(schedules[index][2])
        else:
            fstat.append(current[index]["delay"])

    return dict(symbols=symbols, feedback=feedback, fstat=fstat, status=status,
                half_slots=sent_half_slots, fingers=len(configured), combined=combined,
                decisions=decisions, delays=delays, reports=reports, registers=registers,
                commits=commits)


def commit_window(finger, half_slot, new, old, delays, steps, last_event):
    """wr_chip values between which the FCTL write must land so that the commit takes
    effect exactly at the start event of half_slot.

    The commit must be ready after the start event that acted last on the finger and after
    the new delay's event of the half slot before, and no later than the new delay's event
    of half_slot or, while the old settings run, the old delay's event of half_slot.
    """
    new_event = start_event(half_slot, new["delay"])
    low = max(start_event(half_slot - 1, new["delay"]), last_event)
    high = new_event
    previous = delays[half_slot - 1]
    if previous is not None:
        if steps[half_slot - 1]:
            raise CaseError("finger %d steps its delay in half slot %d, just before its "
                            "commit" % (finger, half_slot - 1))
        # The old half slot ends 1024 frames after its start event, and the new event must
        # find at most one word of it left.
        if new_event < start_event(half_slot - 1, previous) + HALF_SLOT - 1:
            raise CaseError("finger %d moves more than one chip earlier at half slot %d, so "
                            "the commit would wait for the next half slot" % (finger, half_slot))
    if old["enable"]:
        high = min(high, start_event(half_slot, old["delay"]))
    first_write = low - COMMIT_READY + COMMIT_MARGIN
    last_write = high - COMMIT_READY - COMMIT_MARGIN
    if last_write - first_write < 4 * COMMIT_MARGIN:
        raise CaseError("the commit of finger %d at half slot %d leaves only %d chips for "
                        "its write" % (finger, half_slot, last_write - first_write))
    if last_write >= PN_PERIOD:
        raise CaseError("the commit of finger %d falls after the end of the PN period" % finger)
    return first_write, last_write


def decision_time(slot, lag, point=FIXED_POINT):
    """wr_chip value at which the MAC decoder and the DRC selector decide for the slot."""
    if point == REFERENCE_POINT:
        return HALF_SLOT * (2 * slot + 1) + 562 + lag + 1000
    return HALF_SLOT * (2 * slot + 1) + 1562


def check_decision_order(reports, delays, slot, decision_time, early_reports=False):
    """Fingers whose pilot report of half slot 2n + 2 comes before the decision.

    The decision must come after every finger's MAC and pilot work on half slots 2n and
    2n + 1 and before any finger reports the pilot of half slot 2n + 2. With early_reports
    a report well before the decision is allowed and returned, because its take-back leaves
    the finger out of the sector sums. Release 1.1 does that at a large DESKEW_LAG.
    """
    for half_slot in (2 * slot, 2 * slot + 1):
        for index in reports[half_slot]:
            last_mac = start_event(half_slot, delays[index][half_slot]) + 560 + 64 + 1
            if last_mac + REPORT_MARGIN > decision_time:
                raise CaseError("MAC transfers of half slot %d end too close to the decision"
                                % half_slot)
    early = set()
    for index in reports[2 * slot + 2]:
        next_report = start_event(2 * slot + 2, delays[index][2 * slot + 2]) + 97
        if early_reports and next_report + REPORT_MARGIN < decision_time:
            early.add(index)
        elif next_report - REPORT_MARGIN < decision_time:
            raise CaseError("pilot report of half slot %d comes too close to the decision"
                            % (2 * slot + 2))
    return early
