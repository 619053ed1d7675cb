"""Prefix correlator model, bit-exact with rtl/cp_correlator.sv at sample level."""

SYMBOL_LAST = 539
SYMBOL_LENGTH = 540
PREFIX = 28
WINDOW = 512
PRODUCT_SHIFT = 14
ENERGY_SHIFT = 16
ENERGY_LIMIT = 0xFFFF
ACQUIRE_SHIFT = 15
TRACK_SHIFT = 16
PEAK_FLOOR = -(1 << 23)
AVERAGE_LOG2_LIMIT = 4
LOSS_SYMBOLS = 8
OFFSET_LIMIT = 16


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def magnitude(real, imag):
    """Approximate abs(real + j imag) as the larger part plus half the smaller."""
    real = abs(real)
    imag = abs(imag)
    return max(real, imag) + (min(real, imag) >> 1)


def wrap_offset(value):
    """Fold a position difference into -269 .. 270."""
    if value > SYMBOL_LENGTH // 2:
        return value - SYMBOL_LENGTH
    if value < -(SYMBOL_LENGTH // 2 - 1):
        return value + SYMBOL_LENGTH
    return value


class PrefixCorrelator:
    def __init__(self):
        self.line = [(0, 0, 0, 0, 0)] * PREFIX
        self.sums = [0, 0, 0, 0, 0]

        self.count = 0
        self.hold = False
        self.acquired = False
        self.skip = False
        self.fail_count = 0

        self.peak_max = PEAK_FLOOR
        self.peak_at = 0
        self.energy = 0
        self.period_count = 0
        self.period_ref = 0
        self.offset_sum = 0

        self.phase_first_lower = 0
        self.phase_first_upper = 0
        self.window_phase_lower = 0
        self.window_phase_upper = 0
        self.phase_step_lower = 0
        self.phase_step_upper = 0
        self.slip_phase_lower = 0
        self.slip_phase_upper = 0
        self.window_slip = 0
        self.window_symbol = 0
        self.slip_sum = 0
        self.symbol_number = 0
        self.peak_position = 0
        self.drops = 0
        self.repeats = 0

    def restart(self):
        self.acquired = False
        self.skip = True
        self.fail_count = 0
        self._clear_period()

    def _clear_period(self):
        self.period_count = 0
        self.offset_sum = 0

    def process(self, lower, upper, decode, config):
        advance = config["window_advance"] & 0xF
        count = self.count

        # Window and symbol events from the registered count
        window_start = PREFIX - advance
        in_window = window_start <= count <= SYMBOL_LAST - advance
        position = (count - window_start) & 0x1FF
        write = in_window and decode and self.acquired
        first = write and position == 0
        last = write and position == WINDOW - 1
        symbol_end = count == SYMBOL_LAST
        acquired = self.acquired

        if first:
            self.phase_first_lower = lower["phase"]
            self.phase_first_upper = upper["phase"]
        if last:
            self.window_phase_lower = (self.phase_first_lower + self.slip_phase_lower) & 0x7FF
            self.window_phase_upper = (self.phase_first_upper + self.slip_phase_upper) & 0x7FF
            self.window_slip = self.slip_sum & 0x1FF
            self.window_symbol = (self.symbol_number + 1) & 0xFFFF

        # Take the mixer's phase step over the symbol's last two samples
        if count == SYMBOL_LAST - 1:
            self.phase_step_lower = lower["phase"]
            self.phase_step_upper = upper["phase"]
        elif symbol_end:
            self.phase_step_lower = (lower["phase"] - self.phase_step_lower) & 0x7FF
            self.phase_step_upper = (upper["phase"] - self.phase_step_upper) & 0x7FF

        # Advance the grid; a pending repeat keeps count 0 for one more sample
        if symbol_end:
            self.count = 0
            self.symbol_number = (self.symbol_number + 1) & 0xFFFF
        elif self.hold:
            self.hold = False
        else:
            self.count = count + 1

        # Product with the sample 512 earlier, one for each sideband
        half = 1 << (PRODUCT_SHIFT - 1)
        reduced = []
        for side in (lower, upper):
            product_re = side["narrow_i"] * side["old_i"] + side["narrow_q"] * side["old_q"]
            product_im = side["narrow_q"] * side["old_i"] - side["narrow_i"] * side["old_q"]
            reduced.append(saturate((product_re + half) >> PRODUCT_SHIFT, 16))
            reduced.append(saturate((product_im + half) >> PRODUCT_SHIFT, 16))

        # Energy of the new samples, and of the new and old samples over the prefix
        new_energy = (lower["narrow_i"] ** 2 + lower["narrow_q"] ** 2
                      + upper["narrow_i"] ** 2 + upper["narrow_q"] ** 2)
        old_energy = (lower["old_i"] ** 2 + lower["old_q"] ** 2 + upper["old_i"] ** 2 + upper["old_q"] ** 2)
        energy = new_energy >> PRODUCT_SHIFT
        pair_energy = min((new_energy + old_energy + (1 << ENERGY_SHIFT) - 1) >> ENERGY_SHIFT, ENERGY_LIMIT)
        reduced.append(pair_energy)

        # Slide the prefix-long sums
        oldest = self.line[-1]
        self.line = [tuple(reduced)] + self.line[:-1]
        self.sums = [total + new - old for total, new, old in zip(self.sums, reduced, oldest)]

        # Add the sidebands' magnitudes and take off 3/8 of the prefix energy, kept at a quarter of their scale
        lower_re, lower_im, upper_re, upper_im, prefix_energy = self.sums
        metric = (magnitude(lower_re, lower_im) + magnitude(upper_re, upper_im)
                  - (prefix_energy + (prefix_energy >> 1)))

        if metric > self.peak_max:
            self.peak_max = metric
            self.peak_at = count
        self.energy += energy

        if symbol_end:
            self._fold(config)

        return dict(window_write=write, window_position=position if write else 0, window_first=first,
                    window_last=last, symbol_end=symbol_end, acquired=acquired,
                    window_phase_lower=self.window_phase_lower, window_phase_upper=self.window_phase_upper,
                    window_slip=self.window_slip, window_symbol=self.window_symbol,
                    peak_position=self.peak_position, drops=self.drops, repeats=self.repeats,
                    symbol_number=self.symbol_number)

    def _fold(self, config):
        peak_max, peak_at, energy = self.peak_max, self.peak_at, self.energy
        log2 = min((config["track_average_log2"] if self.acquired else config["acq_average_log2"]) & 7,
                   AVERAGE_LOG2_LIMIT)
        threshold = energy * (config["acq_threshold"] & 0xFF)
        passed = (peak_max << (TRACK_SHIFT if self.acquired else ACQUIRE_SHIFT)) > threshold
        self.peak_max = PEAK_FLOOR
        self.peak_at = 0
        self.energy = 0

        if self.skip:
            self.skip = False
            self._clear_period()
            return

        # Measure the peak against the grid when acquired, else against the period's first peak
        if self.acquired:
            reference = SYMBOL_LAST
        elif self.period_count == 0:
            reference = peak_at
        else:
            reference = self.period_ref
        offset = wrap_offset(peak_at - reference)
        near = abs(offset) <= OFFSET_LIMIT

        # A failing peak, or one far from the acquired grid, restarts a search or counts towards loss
        if not passed or (self.acquired and not near):
            if not self.acquired:
                self._clear_period()
            else:
                self.fail_count += 1
                if self.fail_count == LOSS_SYMBOLS:
                    self.acquired = False
                    self.fail_count = 0
                    self._clear_period()
            return
        self.fail_count = 0

        # A peak far from the period's first starts a new period with itself as the first
        if not near:
            self._clear_period()
            reference = peak_at
            offset = 0

        # Add the symbol's peak offset to the period
        if not self.acquired:
            self.period_ref = reference
        self.offset_sum += offset
        self.period_count += 1
        size = 1 << log2
        if self.period_count < size:
            return

        # Place the averaged peak and act on it
        average = (self.offset_sum + (size >> 1)) >> log2
        position = reference + average
        if position < 0:
            position += SYMBOL_LENGTH
        elif position >= SYMBOL_LENGTH:
            position -= SYMBOL_LENGTH
        self.peak_position = position

        if not self.acquired:
            self.count = SYMBOL_LAST - position
            self.hold = False
            self.acquired = True
            self.skip = True
            self.symbol_number = 0
            self.slip_sum = 0
            self.slip_phase_lower = 0
            self.slip_phase_upper = 0
        elif 2 * self.offset_sum >= size:
            self.hold = True
            self.repeats = (self.repeats + 1) & 0xFF
            self.slip_sum -= 1
            self.slip_phase_lower = (self.slip_phase_lower - self.phase_step_lower) & 0x7FF
            self.slip_phase_upper = (self.slip_phase_upper - self.phase_step_upper) & 0x7FF
        elif 2 * self.offset_sum <= -size:
            self.count = 1
            self.drops = (self.drops + 1) & 0xFF
            self.slip_sum += 1
            self.slip_phase_lower = (self.slip_phase_lower + self.phase_step_lower) & 0x7FF
            self.slip_phase_upper = (self.slip_phase_upper + self.phase_step_upper) & 0x7FF
        self._clear_period()
