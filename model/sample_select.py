"""Sample select model"""

from canceller import DELAY_SAMPLES


class SampleSelect:
    """Bit-exact model of sample_select at sample level.

    The canceller is cleared on every sample whose gates_on is false, because
    the control clears it before every gate-off.
    """

    LATENCY_CYCLES = 64
    DELAY_SAMPLES = DELAY_SAMPLES

    def __init__(self):
        self.delay_line = [(0, 0)] * DELAY_SAMPLES
        self.decode_previous = False

    def process(self, i, q, gates_on, decode, canceller, step_shift):
        delayed_i, delayed_q = self.delay_line[-1]

        # Pick the source at this sample
        use_canceller = decode and self.decode_previous
        self.decode_previous = decode

        # Run the canceller while its clock runs
        if gates_on:
            canceller.process(i, q, step_shift, delayed_i, delayed_q)
        else:
            canceller.clear()

        if use_canceller:
            output = (canceller.residual_i, canceller.residual_q)
        else:
            output = (delayed_i, delayed_q)

        self.delay_line = [(i, q)] + self.delay_line[:-1]
        return output
