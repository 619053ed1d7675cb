# Top-level receiver model

import importlib.util
import os
import sys

UNIT_FOLDER = os.path.dirname(os.path.abspath(__file__))


def load_unit(name, folder):
    # Load by path, so that a model folder given by the caller is the one used
    spec = importlib.util.spec_from_file_location("pennon_" + name, os.path.join(folder, name + ".py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


IDLE, SEARCH, DECODE = 0, 1, 2

REGISTER_RESET = {
    0x00: 0x000001,
    0x01: 451,
    0x02: 451,
    0x03: 0x000031,
    0x04: 0x000040,
    0x05: 8,
    0x06: 4,
    0x07: 0x000222,
}
REGISTER_MASK = {
    0x00: 0x000001,
    0x01: 0x0007FF,
    0x02: 0x0007FF,
    0x03: 0x000077,
    0x04: 0x0000FF,
    0x05: 0x00000F,
    0x06: 0x00000F,
    0x07: 0x000FFF,
}
IDENTITY = 0x504F01

# Frame periods of a clk_fe stop that the 440-cycle frame gap certainly misses
# or certainly sees. Three periods lands within a cycle of the limit.
STOP_WITHOUT_TIMEOUT = 2
STOP_WITH_TIMEOUT = 4

# Input samples from window_last to the clear that follows a forced decode exit.
# Before the first figure the transform is still running and the window gives
# no packet, after the second the packet has left. In between, the words sent
# before the truncated trailer depend on cycle timing that this model does not
# keep, so it refuses such a case. A graceful exit at a symbol end clears 8,196
# cycles later, after every packet of the last window.
PACKET_NOT_STARTED = 22
PACKET_FINISHED = 34
GRACEFUL_DELAY = 8196 / 110
TIMEOUT_DELAY = 4

NARROW_SIZE = 512
PAYLOAD_WORDS = 45


class AmbiguousTiming(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class FrontEnd:
    """Beat-level framing of the front-end receiver."""

    def __init__(self):
        self.collecting = False
        self.beat_count = 0
        self.frame = 0
        self.after_frame = False
        self.errors = 0

    def beat(self, nibble, strobe):
        if strobe:
            if self.collecting and self.beat_count > 0:
                self.errors += 1
            self.collecting = True
            self.after_frame = False
            self.beat_count = 1
            self.frame = nibble
            return None

        if self.collecting:
            self.frame = (self.frame << 4) | nibble
            self.beat_count += 1
            if self.beat_count == 16:
                self.collecting = False
                self.after_frame = True
                return self.frame
            return None

        if self.after_frame:
            self.errors += 1
            self.after_frame = False
        return None


def beats(command, frame):
    strobes = [0] * 16
    if command == 0x00:
        strobes[0] = 1
    elif 0x21 <= command <= 0x2F:
        strobes[0] = 1
        strobes[command & 0xF] = 1
    elif command != 0x03:
        raise ValueError("unknown frame command 0x%02x" % command)
    for b in range(16):
        yield (frame >> (60 - 4 * b)) & 0xF, strobes[b]


class Receiver:
    def __init__(self, unit_folder=None):
        unit_folder = unit_folder or UNIT_FOLDER
        if unit_folder not in sys.path:
            sys.path.append(unit_folder)
        canceller = load_unit("canceller", unit_folder)
        select = load_unit("sample_select", unit_folder)
        splitter = load_unit("splitter", unit_folder)
        correlator = load_unit("correlator", unit_folder)
        self.fft_engine = load_unit("fft", unit_folder).fft_engine
        channel = load_unit("channel", unit_folder)

        self.canceller = canceller.HostCanceller()
        self.select = select.SampleSelect()
        self.splitters = [splitter.SidebandSplitter(False), splitter.SidebandSplitter(True)]
        self.correlator = correlator.PrefixCorrelator()
        self.channels = [channel.ChannelUnit(False), channel.ChannelUnit(True)]

        self.front_end = FrontEnd()
        self.registers = dict(REGISTER_RESET)
        self.canceller_step = self.registers[0x06]
        self.reserved_frames = 0
        self.truncated = 0

        self.state = SEARCH
        self.gates_on = False
        self.decode = False
        self.held_fine_step = [0, 0]
        self.window = None
        self.decoded_windows = 0
        self.last_status = {}

        self.sample_count = 0
        self.frames_taken = False
        self.line = 0
        self.packets = []
        self.status_packets = []
        self.windows = []
        self.log = []

    # Registers

    def config(self):
        averaging = self.registers[0x03]
        channel = self.registers[0x07]
        return dict(shift_lower=self.registers[0x01],
                    shift_upper=self.registers[0x02],
                    acq_average_log2=averaging & 0x7,
                    track_average_log2=(averaging >> 4) & 0x7,
                    acq_threshold=self.registers[0x04],
                    window_advance=self.registers[0x05],
                    canceller_step=self.registers[0x06],
                    track_shift=channel & 0xF,
                    freq_shift=(channel >> 4) & 0xF,
                    soft_scale=(channel >> 8) & 0xF)

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        status = self.last_status
        values = {
            0x10: self.state,
            0x11: status.get("symbol_number", 0) & 0xFFFF,
            0x12: min(self.front_end.errors, 0xFFFF),
            0x13: min(self.reserved_frames, 0xFFFF),
            0x14: (status.get("drops", 0) & 0xFF) | ((status.get("repeats", 0) & 0xFF) << 8),
            0x15: self.held_fine_step[0] & 0xFFFFFF,
            0x16: self.held_fine_step[1] & 0xFFFFFF,
            0x17: min(self.truncated, 0xFFFF),
            0x18: status.get("peak_position", 0) & 0x3FF,
            0x1F: IDENTITY,
        }
        return values.get(address, 0)

    def side_word(self, word):
        kind = word >> 30
        address = (word >> 24) & 0x3F
        if kind == 1 and address in REGISTER_MASK:
            self.registers[address] = word & REGISTER_MASK[address]
            if address == 0x00 and self.registers[0x00] & 1 and self.state == IDLE:
                self.state = SEARCH
                self.log.append((self.line, "search"))
        elif kind == 2:
            header = (2 << 30) | (address << 24)
            self.status_packets.append((self.line, [header, self.read_register(address)]))
        elif kind == 3:
            self.reserved_frames += 1

    # Receiver states

    def leave_decode(self, reason, delay=GRACEFUL_DELAY):
        self.decode = False
        self.gates_on = False
        self.window = None
        self.drop_unfinished_packets(delay)
        self.canceller.clear()
        for channel in self.channels:
            channel.clear()
        self.held_fine_step = [0, 0]
        self.log.append((self.line, "leave decode, " + reason))

    def drop_unfinished_packets(self, delay):
        while self.packets:
            age = self.sample_count - self.packets[-1]["symbol_sample"] + delay
            if age >= PACKET_FINISHED:
                break
            if age > PACKET_NOT_STARTED:
                raise AmbiguousTiming("decode left %.1f samples after window_last at line %d" % (age, self.line))
            dropped = self.packets.pop()
            del self.windows[dropped["window"]:]

    def stop(self, periods):
        if not self.frames_taken:
            return
        if STOP_WITHOUT_TIMEOUT < periods < STOP_WITH_TIMEOUT:
            raise AmbiguousTiming("clk_fe stop of %d frame periods at line %d" % (periods, self.line))
        if periods < STOP_WITH_TIMEOUT:
            return
        if self.state == DECODE:
            self.leave_decode("frame timeout", TIMEOUT_DELAY)
            self.state = SEARCH
        else:
            self.log.append((self.line, "frame gap"))
        self.correlator.restart()

    # Sample path

    def frame(self, frame):
        sample_i = signed(frame >> 48, 16)
        sample_q = signed(frame >> 32, 16)
        self.frames_taken = True
        self.side_word(frame & 0xFFFFFFFF)

        step_shift = self.canceller_step
        self.canceller_step = self.registers[0x06]
        config = self.config()

        out_i, out_q = self.select.process(sample_i, sample_q, self.gates_on, self.decode, self.canceller, step_shift)
        lower = self.splitters[0].process(out_i, out_q, config["shift_lower"])
        upper = self.splitters[1].process(out_i, out_q, config["shift_upper"])
        self.sample_count += 1
        if lower is None and upper is None:
            return
        if lower is None or upper is None:
            raise RuntimeError("splitters out of step")

        events = self.correlator.process(lower, upper, self.decode, config)
        self.last_status = events
        self.narrow_events(events, lower, upper, config)

    def narrow_events(self, events, lower, upper, config):
        if events["window_write"]:
            if events["window_first"]:
                self.window = [[None] * NARROW_SIZE, [None] * NARROW_SIZE]
                for sideband in (0, 1):
                    self.splitters[sideband].set_fine_step(self.held_fine_step[sideband])
            position = events["window_position"]
            self.window[0][position] = (lower["narrow_i"], lower["narrow_q"])
            self.window[1][position] = (upper["narrow_i"], upper["narrow_q"])
            if events["window_last"]:
                self.transform(events, config)

        if events["symbol_end"]:
            self.symbol_end(events)

    def transform(self, events, config):
        window = self.window
        self.window = None
        symbol = events["window_symbol"] & 0xFFFF
        phases = (events["window_phase_lower"], events["window_phase_upper"])

        # The window advance turns the bins as that many slips do
        slip = (events["window_slip"] + (config["window_advance"] & 0xF)) % 512
        for sideband in (0, 1):
            bins = self.fft_engine(window[sideband])
            result = self.channels[sideband].process_symbol(bins, phases[sideband], slip, symbol, config)
            self.held_fine_step[sideband] = result["fine_step"]
            header = result.get("header", (1 << 30) | (sideband << 29) | symbol)
            words = list(result["words"])
            if len(words) != PAYLOAD_WORDS:
                raise RuntimeError("channel unit gave %d words" % len(words))
            self.packets.append(dict(sideband=sideband, symbol=symbol, header=header, words=words, truncated=False,
                                     symbol_sample=self.sample_count, window=len(self.windows),
                                     level=result.get("level")))
        self.decoded_windows += 1
        self.windows.append(dict(symbol=symbol, line=self.line, sample=self.sample_count, slip=events["window_slip"],
                                 since_decode=self.decoded_windows))

    def symbol_end(self, events):
        enable = self.registers[0x00] & 1
        if not enable and self.state != IDLE:
            if self.state == DECODE:
                self.leave_decode("disabled")
            self.state = IDLE
            self.log.append((self.line, "idle"))
        elif self.state == SEARCH and events.get("acquired"):
            self.state = DECODE
            self.decode = True
            self.gates_on = True
            self.decoded_windows = 0
            self.log.append((self.line, "decode at symbol %d" % events.get("symbol_number", 0)))
        elif self.state == DECODE and not events.get("acquired"):
            self.leave_decode("acquisition lost")
            self.state = SEARCH

    # Case

    def run(self, lines):
        for self.line, (command, frame) in enumerate(lines):
            if command == 0x01:
                self.stop(frame & 0xFFFFFFFF)
                continue
            for nibble, strobe in beats(command, frame):
                taken = self.front_end.beat(nibble, strobe)
                if taken is not None:
                    self.frame(taken)
        return self

    def decision_words(self):
        words = []
        for packet in self.packets:
            trailer = (3 << 30) | (packet["sideband"] << 29) | (int(packet["truncated"]) << 24) | packet["symbol"]
            words.append((0, packet["header"]))
            words.extend((0, word & 0xFFFFFFFF) for word in packet["words"])
            words.append((1, trailer))
        return words
