import numpy as np

from fld_model import HALF_SLOT, PN_PERIOD, WALSH16, walsh_matrix

SAMPLES_PER_CHIP = 8
WALSH64 = walsh_matrix(64)

# Triangular chip pulse over two chips, so that the samples half a chip early and late each
# see half of the on-time amplitude.
PULSE = 1.0 - np.abs(np.arange(-7, 8)) / 8.0


class Sector:
    def __init__(self, config, codes, rng, half_slots):
        self.offset = config["pn_offset"]
        self.mac_index = config.get("mac_index", 0)
        self.pilot = config["pilot"]
        self.mac = config["mac"]
        self.data = config["data"]
        self.rpc = config["rpc"]
        self.lock = config["lock"]
        self.codes = codes
        self.first_half_slot = half_slots[0]
        count = half_slots[1] - half_slots[0]
        self.symbols_i = 1 - 2 * rng.integers(0, 2, size=(count, 50, 16))
        self.symbols_q = 1 - 2 * rng.integers(0, 2, size=(count, 50, 16))

    def symbols(self, half_slot):
        index = half_slot - self.first_half_slot
        return self.symbols_i[index], self.symbols_q[index]

    def mac_bits(self, slot):
        return self.rpc[slot % len(self.rpc)], self.lock[slot % len(self.lock)]

    def chips(self, first, count):
        """Complex baseband chips first .. first + count - 1 of system time, after spreading."""
        values = np.zeros(count, dtype=complex)
        for start in range(first - first % HALF_SLOT, first + count, HALF_SLOT):
            half_slot = start // HALF_SLOT
            values_half = np.zeros(HALF_SLOT, dtype=complex)

            # DATA
            symbols_i, symbols_q = self.symbols(half_slot)
            covered = (symbols_i + 1j * symbols_q) @ WALSH16
            data_chips = self.data * covered.reshape(-1)
            values_half[0:400] = data_chips[:400]
            values_half[624:1024] = data_chips[400:]

            # MAC
            rpc, lock = self.mac_bits(half_slot // 2)
            symbol = (1 - 2 * rpc) + 1j * (2 * lock - 1)
            burst = self.mac * symbol * WALSH64[self.mac_index]
            values_half[400:464] = burst
            values_half[560:624] = burst

            # PILOT
            values_half[464:560] = self.pilot

            low = max(start, first)
            high = min(start + HALF_SLOT, first + count)
            values[low - first:high - first] = values_half[low - start:high - start]

        position = (np.arange(first, first + count) - 64 * self.offset) % PN_PERIOD
        code = (1 - 2 * self.codes[0][position]) + 1j * (1 - 2 * self.codes[1][position])
        return values * code


def generate(case, codes):
    """Antenna samples at eight a chip, from lead_chips before system chip 0.

    Returns an (n, 4) integer array of I0, Q0, I1, Q1 and the transmitted sectors.
    """
    rng = np.random.default_rng(case["seed"])
    lead = case["lead_chips"]
    end_chip = case["end_chip"]
    first_sample = -SAMPLES_PER_CHIP * lead
    samples = SAMPLES_PER_CHIP * (lead + end_chip)

    max_delay = max(path["delay"] for path in case["paths"])
    first_chip = -lead - 2 - (max_delay + 7) // SAMPLES_PER_CHIP
    last_chip = end_chip + 2
    chip_count = last_chip - first_chip
    half_slots = (first_chip // HALF_SLOT, last_chip // HALF_SLOT + 1)
    sectors = [Sector(config, codes, rng, half_slots) for config in case["sectors"]]

    received = np.zeros((samples, 2), dtype=complex)
    for sector_index, sector in enumerate(sectors):
        impulses = np.zeros(SAMPLES_PER_CHIP * chip_count, dtype=complex)
        impulses[::SAMPLES_PER_CHIP] = sector.chips(first_chip, chip_count)
        shaped = np.convolve(impulses, PULSE)
        for path in case["paths"]:
            if path["sector"] != sector_index:
                continue
            # shaped[j] is the pulse train at sample 8 * first_chip + j - 7
            start = first_sample - path["delay"] - SAMPLES_PER_CHIP * first_chip + 7
            window = shaped[start:start + samples]
            for antenna, gain in enumerate(path["gain"]):
                received[:, antenna] += complex(*gain) * window

    noise = rng.normal(0.0, case["noise"], size=(samples, 4))
    components = np.stack([received[:, 0].real, received[:, 0].imag,
                           received[:, 1].real, received[:, 1].imag], axis=1)
    quantized = np.clip(np.rint(components + noise), -128, 127).astype(np.int64)
    clipped = np.count_nonzero(np.abs(components + noise) > 127.5)
    return quantized, sectors, clipped


def bus_lines(samples):
    """Sample bus bytes, one per clk_sample cycle, with smp_frame in bit 8 of I0."""
    lines = (samples & 0xFF).reshape(-1)
    lines[0::4] |= 0x100
    return lines
