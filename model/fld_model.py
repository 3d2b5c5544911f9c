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
    # position 32767 is the inserted zero.
    taps_i = (2, 6, 7, 8, 10, 15)
    taps_q = (3, 4, 5, 6, 10, 11, 12, 15)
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
        shadow = [dict(delay=0, offset=0) for _ in range(FINGERS)]

        for address, data in writes:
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
                                                sector=(data >> 2) & 7, **shadow[finger])
                elif field == 1:
                    shadow[finger]["delay"] = data & 0x3FF
                elif field == 2:
                    shadow[finger]["offset"] = data & 0x1FF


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
    def __init__(self):
        self.count = 0
        self.previous_sum = (0, 0)
        self.previous_diff = (0, 0)

    def report(self, pilot_sum, pilot_diff, first):
        if first:
            self.count = 0
        size = lambda v: (v[0] // 16) ** 2 + (v[1] // 16) ** 2
        if self.count == 0:
            filtered = pilot_sum
            noise = size(pilot_diff)
        else:
            filtered = tuple((a + b) // 2 for a, b in zip(pilot_sum, self.previous_sum))
            noise = (size(pilot_diff) + size(self.previous_diff)) // 2
        estimate = tuple(int(saturate(part // 128, 8)) for part in filtered)
        signal = size(filtered)
        self.previous_sum = pilot_sum
        self.previous_diff = pilot_diff
        self.count = min(self.count + 1, 2)
        return estimate, int(signal), int(noise)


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


def run(lines, strobes, writes, half_slots, tail_groups=None, tail_fill=None, trace=None,
        settled_end=True):
    """Compute what the chip sends for a sample stream, its slot strobes and register writes.

    half_slots is the number of whole half slots expected on the symbol port. The feedback
    words of the slots that these half slots complete are returned with them.
    """
    registers = Registers(writes)
    codes = short_codes()
    run_half_slots = half_slots + 2
    if tail_groups is None:
        tail_groups = 8 * (HALF_SLOT * run_half_slots + 2048)
    groups, tag, status = receive(lines, strobes, tail_groups, tail_fill)
    z = decimate(groups, tag)

    fingers = [dict(index=f, **cfg) for f, cfg in enumerate(registers.fingers) if cfg["enable"]]
    streams = {(f["index"], a): Stream() for f in fingers for a in range(2)}
    lag = registers.deskew_lag
    serving = [f for f in fingers if f["sector"] == registers.serving]

    # RAKE AND PILOT ESTIMATOR
    reports = []
    delays = {f["index"]: [] for f in fingers}
    steps = {f["index"]: [] for f in fingers}
    for k in range(run_half_slots):
        hslot = {}
        for finger in fingers:
            index = finger["index"]
            delay = finger["delay"]
            delays[index].append(delay)
            result = finger_half_slot(z, codes, k, delay, finger["offset"])
            for antenna in range(2):
                values = result["antennas"][antenna]
                estimate, signal, noise = streams[(index, antenna)].report(
                    values["sum"], values["diff"], first=(k == 0))
                values.update(estimate=estimate, signal=signal, noise=noise)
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
    symbols = []
    combined = []
    late_transfers = False
    for k in range(half_slots):
        accumulator = [np.zeros((50, 16), dtype=np.int64), np.zeros((50, 16), dtype=np.int64)]
        magnitude = [np.zeros((50, 16), dtype=np.int64), np.zeros((50, 16), dtype=np.int64)]
        for finger in serving:
            index = finger["index"]
            behind = chip_lag(delays[index][k]) - lag
            if behind >= LATE_MARGIN:
                late_transfers = True
                continue
            if behind > 0:
                raise CaseError("finger %d ends its periods of half slot %d within %d frames "
                                "of the deskew readout" % (index, k, LATE_MARGIN))
            v_i = 0
            v_q = 0
            for antenna in reports[k][index]["antennas"]:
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
        out_i = saturate(accumulator[0] >> registers.sym_shift, 8)
        out_q = saturate(accumulator[1] >> registers.sym_shift, 8)
        combined.append((out_i, out_q))
        if not serving:
            continue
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
        decision_time = HALF_SLOT * (2 * n + 1) + 562 + lag + 1000
        rpc_bits = [0] * SECTORS
        lock_bits = [0] * SECTORS
        drc = [0] * SECTORS
        for sector in range(SECTORS):
            members = [f for f in fingers if f["sector"] == sector]
            if not members:
                continue
            index = registers.mac_index[sector]
            high, low = index >> 4, index & 15
            rpc_sum = 0
            lock_sum = 0
            signal = 0
            noise = 0
            for finger in members:
                f = finger["index"]
                for k in (2 * n, 2 * n + 1):
                    check_decision_order(delays[f], k, decision_time)
                    antennas = reports[k][f]["antennas"]
                    for g in range(8):
                        sign = 1 - 2 * (popcount(high & (g % 4)) & 1)
                        v_i = 0
                        v_q = 0
                        for antenna in antennas:
                            w_i, w_q = complex_weight(int(antenna["mac"][0][g, low]),
                                                      int(antenna["mac"][1][g, low]),
                                                      *antenna["estimate"])
                            v_i += w_i
                            v_q += w_q
                        rpc_sum += sign * (v_i // 64)
                        lock_sum += sign * (v_q // 64)
                for antenna in reports[2 * n + 1][f]["antennas"]:
                    signal += antenna["signal"]
                    noise += antenna["noise"]
            rpc_bits[sector] = 1 if rpc_sum < 0 else 0
            lock_bits[sector] = 1 if lock_sum >= 0 else 0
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
    for finger in fingers:
        index = finger["index"]
        if settled_end and (steps[index][half_slots - 1] or steps[index][half_slots]):
            raise CaseError("finger %d still steps near the end of the case, so FSTAT "
                            "depends on when it is read" % index)
    fstat = [delays[f["index"]][half_slots] | (1 << 15) for f in fingers]

    return dict(symbols=symbols, feedback=feedback, fstat=fstat, status=status,
                half_slots=half_slots if serving else 0, fingers=len(fingers),
                combined=combined, decisions=decisions, delays=delays, reports=reports,
                registers=registers)


def check_decision_order(delays, half_slot, decision_time):
    # The decision must come after the finger's MAC and pilot work on half slot 2n + 1 and
    # before it reports the pilot of half slot 2n + 2.
    start = HALF_SLOT * half_slot + 562 + chip_lag(delays[half_slot])
    last_mac = start + 560 + 64 + 1
    if last_mac + REPORT_MARGIN > decision_time:
        raise CaseError("MAC transfers of half slot %d end too close to the decision"
                        % half_slot)
    if half_slot % 2 == 1:
        next_report = HALF_SLOT * (half_slot + 1) + 562 + chip_lag(delays[half_slot + 1]) + 97
        if next_report - REPORT_MARGIN < decision_time:
            raise CaseError("pilot report of half slot %d comes too close to the decision"
                            % (half_slot + 1))
