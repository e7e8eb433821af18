# ============================================================================
# kingbird.py : reference model of both channels and the trigger unit
# ============================================================================

import os
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import carrier
from carrier   import CarrierLoop
from control   import LOG_EVENTS, History, Trigger, event_word
from equalizer import Equalizer
from measure   import Measure
from timing    import SampleInput, TimingRecovery

EQ_TAPS_DEFAULT = 10

# global registers and the ID revision of each release
ID_BASE         = 0x4B420100
REVISION_1_0    = 0x00
REVISION_1_1    = 0x01
REG_ID          = 0x0000
REG_STATUS      = 0x0004
REG_EVENT_COUNT = 0x0008
REG_LOG_POINTER = 0x000C
REG_SCRATCH     = 0x0010

# channel registers, offsets from 0x0100 + N * 0x100
CH_CONTROL      = 0x00
CH_TAP_COMMAND  = 0x04
CH_TIMING_GAIN  = 0x08
CH_CARRIER_GAIN = 0x0C
CH_EQ_STEP      = 0x10
CH_AVG_LIMIT    = 0x14
CH_MAG_LIMIT    = 0x18
CH_REGION_MASK  = 0x1C
CH_BURST_LENGTH = 0x20
CH_TRIGGER_MASK = 0x24
CH_HISTORY      = 0x28
CH_STATUS       = 0x2C
CH_SYMBOL_COUNT = 0x30
CH_SAMPLE_COUNT = 0x34

# memory windows
EVENT_LOG_BASE  = 0x4000
CHANNEL_BASE    = 0x8000
CHANNEL_STRIDE  = 0x4000
WINDOWS         = {
    "raw0":          (0x0000, 512),
    "raw1":          (0x0800, 512),
    "sym_interp":    (0x1000, 512),
    "sym_equalized": (0x1800, 512),
    "sym_measure":   (0x2000, 512),
    "tap_store":     (0x2800, 256),
    "limit_table":   (0x3000, 256),
}

# causes
EVM_POINT = 0x01
EVM_AVG   = 0x02
REGION    = 0x04
MAGNITUDE = 0x08
BURST     = 0x10
OVERRUN   = 0x20

CAUSE_NAMES = {EVM_POINT: "EVM_POINT", EVM_AVG: "EVM_AVG", REGION: "REGION",
               MAGNITUDE: "MAGNITUDE", BURST: "BURST", OVERRUN: "OVERRUN"}

TAP_SAVE    = 0
TAP_RESTORE = 1
TAP_RESET   = 2

CONTROL_SINGLE = 1 << 6
STATUS_FIRED   = 1 << 4


def channel_register(channel, offset):
    return 0x0100 + channel * 0x100 + offset


def memory_address(channel, name, word):
    base, _ = WINDOWS[name]
    return CHANNEL_BASE + channel * CHANNEL_STRIDE + base + 4 * word


def event_log_address(word):
    return EVENT_LOG_BASE + 4 * word


@dataclass
class Event:
    """One event at trig_event, with the sample that it is timed from."""

    channel: int
    cause:   int
    index:   int
    line:    int
    cycle:   int
    second:  bool

    def word(self):
        return event_word(self.channel, self.cause, self.index)


@dataclass
class Symbol:
    """Per-symbol trace kept for statistics and case construction."""

    index:   int
    sample:  int
    line:    int
    cycle:   int
    z:       tuple
    d:       tuple
    error:   int
    cause:   int
    event:   int
    stuffed: bool


class Channel:

    def __init__(self, number, taps=EQ_TAPS_DEFAULT, revision=REVISION_1_0):
        self.number      = number
        self.taps        = taps
        self.revision    = revision
        self.limit_table = [0] * WINDOWS["limit_table"][1]
        self.limit_words = set()
        self.tap_store   = {}

        # register reset values
        self.arm           = False
        self.adapt         = False
        self.modulation    = 0
        self.history_on    = False
        self.freeze_on     = False
        self.single        = False
        self.fired         = False
        self.tap_command   = 0
        self.timing_kp     = 6
        self.timing_ki     = 12
        self.carrier_kp    = carrier.KP_DEFAULT
        self.carrier_ki    = carrier.KI_DEFAULT
        self.mu_shift      = 16
        self.avg_limit     = 0xFFFF
        self.mag_limit     = 0x7FFF
        self.region_mask   = 0
        self.burst_length  = 0
        self.trigger_mask  = 0
        self.history_post  = 16
        self.symbol_count  = 0

        self.input     = SampleInput()
        self.timing    = TimingRecovery(kp=self.timing_kp, ki=self.timing_ki)
        self.equalizer = Equalizer(taps=taps, mu_shift=self.mu_shift, adapt=self.adapt)
        self.carrier   = CarrierLoop(mod=self.modulation, kp=self.carrier_kp, ki=self.carrier_ki)
        self.measure   = Measure(self.limit_table, self.avg_limit, self.mag_limit,
                                 self.region_mask, self.burst_length)
        self.history   = History()
        self.apply()

        # traces
        self.lines        = {}
        self.symbols      = []
        self.skips        = []
        self.stuff_next   = False
        self.last_sample  = None

    # ------------------------------------------------------------------------
    # configuration
    # ------------------------------------------------------------------------

    def apply(self):
        """Copies the register fields into the unit models."""
        self.timing.kp              = self.timing_kp
        self.timing.ki              = self.timing_ki
        self.equalizer.mu_shift     = self.mu_shift
        self.equalizer.adapt        = self.adapt
        self.carrier.mod            = self.modulation
        self.carrier.kp             = self.carrier_kp
        self.carrier.ki             = self.carrier_ki
        self.measure.limit_table    = self.limit_table
        self.measure.avg_limit      = self.avg_limit
        self.measure.mag_limit      = self.mag_limit
        self.measure.region_mask    = self.region_mask
        self.measure.burst_len      = self.burst_length
        self.history.enable         = self.history_on
        self.history.post           = self.history_post
        self.history.freeze_enable  = self.freeze_on

    def write_register(self, offset, data):
        if offset == CH_CONTROL:
            rise            = (data & 1) and not self.arm
            self.arm        = bool(data & 1)
            self.adapt      = bool(data >> 1 & 1)
            self.modulation = data >> 2 & 3
            self.history_on = bool(data >> 4 & 1)
            self.freeze_on  = bool(data >> 5 & 1)
            self.single     = bool(data & CONTROL_SINGLE) and self.revision >= REVISION_1_1
            if rise:
                self.input.arm_rise()
                self.measure.arm()
                self.history.arm()
                self.symbol_count = 0
                self.fired        = False
        elif offset == CH_TAP_COMMAND:
            self.tap_command = data & 0x307
            if data >> 12 & 1:
                self.tap_operation(data >> 8 & 3, data & 7)
        elif offset == CH_TIMING_GAIN:
            self.timing_kp = data & 0xF
            self.timing_ki = data >> 8 & 0xF
        elif offset == CH_CARRIER_GAIN:
            self.carrier_kp = data & 0xF
            self.carrier_ki = data >> 8 & 0xF
        elif offset == CH_EQ_STEP:
            self.mu_shift = data & 0x1F
        elif offset == CH_AVG_LIMIT:
            self.avg_limit = data & 0xFFFF
        elif offset == CH_MAG_LIMIT:
            self.mag_limit = data & 0x7FFF
        elif offset == CH_REGION_MASK:
            self.region_mask = data & 0xFFFF
        elif offset == CH_BURST_LENGTH:
            self.burst_length = data & 0xFF
        elif offset == CH_TRIGGER_MASK:
            self.trigger_mask = data & 0xFF
        elif offset == CH_HISTORY:
            self.history_post = data & 0x1FF
            if data >> 16 & 1:
                self.history.rearm()
                self.fired = False
        elif offset == CH_STATUS:
            if data >> 1 & 1:
                self.input.overrun_sticky = False
        self.apply()

    def read_register(self, offset):
        if offset == CH_CONTROL:
            return (int(self.arm) | int(self.adapt) << 1 | self.modulation << 2
                    | int(self.history_on) << 4 | int(self.freeze_on) << 5
                    | int(self.single) << 6)
        if offset == CH_TAP_COMMAND:
            return self.tap_command
        if offset == CH_TIMING_GAIN:
            return self.timing_kp | self.timing_ki << 8
        if offset == CH_CARRIER_GAIN:
            return self.carrier_kp | self.carrier_ki << 8
        if offset == CH_EQ_STEP:
            return self.mu_shift
        if offset == CH_AVG_LIMIT:
            return self.avg_limit
        if offset == CH_MAG_LIMIT:
            return self.mag_limit
        if offset == CH_REGION_MASK:
            return self.region_mask
        if offset == CH_BURST_LENGTH:
            return self.burst_length
        if offset == CH_TRIGGER_MASK:
            return self.trigger_mask
        if offset == CH_HISTORY:
            return max(self.history_post, 4)
        if offset == CH_STATUS:
            return (int(self.history.frozen) | int(self.input.overrun_sticky) << 1
                    | int(self.fired) << 4)
        if offset == CH_SYMBOL_COUNT:
            return self.symbol_count & 0xFFFFFFFF
        if offset == CH_SAMPLE_COUNT:
            return self.input.index
        return None

    def tap_operation(self, operation, tap_set):
        base = tap_set * 32
        if operation == TAP_SAVE:
            for k, word in enumerate(self.equalizer.save(tap_set)):
                self.tap_store[base + k] = word & 0xFFFFFFFF
        elif operation == TAP_RESTORE:
            words = [self.tap_store[base + k] for k in range(self.taps)]
            self.equalizer.restore(tap_set, words)
        elif operation == TAP_RESET:
            self.equalizer.reset()

    def memory(self, name):
        if name == "tap_store":
            return self.tap_store
        if name == "limit_table":
            return {k: self.limit_table[k] for k in self.limit_words}
        return self.history.memories[name]

    def write_memory(self, name, word, data):
        if name == "tap_store":
            self.tap_store[word] = data & 0xFFFFFFFF
        elif name == "limit_table":
            self.limit_table[word] = data & 0xFFFF
            self.limit_words.add(word)
        else:
            self.history.memories[name][word] = data & 0xFFFFFFFF

    # ------------------------------------------------------------------------
    # data path
    # ------------------------------------------------------------------------

    def sample(self, line, cycle, i, q):
        """One valid cycle at the port; returns the events it raises."""
        if not self.arm:
            return []
        accepted = self.input.offer(cycle)
        if accepted is None:
            return []
        sample_index, overrun = accepted
        self.lines[sample_index] = (line, cycle)
        self.history.sample(sample_index, i, q)

        events = []
        interpolants = self.timing.push(i, q, overrun, sample_index)
        for position, interp in enumerate(interpolants):
            if self.last_sample is not None and interp["sample_index"] - self.last_sample == 2:
                self.skips.append(interp["sample_index"] - 1)
            self.last_sample = interp["sample_index"]

            output = self.equalizer.push(interp)
            if not interp["ontime"]:
                self.stuff_next = bool(interp["next_stuffed"])
            if output is None:
                continue
            stuffed         = self.stuff_next
            self.stuff_next = False

            symbol = self.carrier.push(output["i"], output["q"], output["overrun"])
            self.equalizer.error(symbol["e_i"], symbol["e_q"])
            result = self.measure.push(symbol)
            self.symbol_count += 1

            index = result["index"]
            self.history.symbol(index, (interp["i"], interp["q"]),
                                (symbol["z_i"], symbol["z_q"]), result["word"], interp["sample_index"])

            source_line, source_cycle = self.lines[interp["sample_index"]]
            held      = self.single and self.fired
            qualified = Trigger.qualify(result["cause"], self.trigger_mask, self.arm and not held)
            error     = (symbol["z_i"] - symbol["d_i"]) ** 2 + (symbol["z_q"] - symbol["d_q"]) ** 2
            self.symbols.append(Symbol(index, interp["sample_index"], source_line, source_cycle,
                                       (symbol["z_i"], symbol["z_q"]), (symbol["d_i"], symbol["d_q"]),
                                       error, result["cause"], qualified, stuffed))
            # The history event of an accepted event always comes before the
            # channel's next symbol is qualified, so fired is set at once.
            if qualified:
                self.history.event(index)
                if self.single:
                    self.fired = True
                events.append(Event(self.number, qualified, index, source_line,
                                    source_cycle, position > 0))
        return events


class Kingbird:
    """Both channels, the global registers and the trigger unit."""

    def __init__(self, taps=EQ_TAPS_DEFAULT, revision=REVISION_1_0):
        self.taps     = taps
        self.revision = revision
        self.channels = [Channel(0, taps, revision), Channel(1, taps, revision)]
        self.trigger  = Trigger()
        self.scratch  = 0
        self.events   = []

    @property
    def event_log(self):
        return self.trigger.log

    def decode(self, address):
        """(channel, memory name, word) of a memory window address, or None."""
        if EVENT_LOG_BASE <= address < EVENT_LOG_BASE + 0x800:
            return None, "event_log", (address - EVENT_LOG_BASE) >> 2
        if address >= CHANNEL_BASE:
            channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
            offset  = (address - CHANNEL_BASE) % CHANNEL_STRIDE
            for name, (base, words) in WINDOWS.items():
                if base <= offset < base + 4 * words:
                    return channel, name, (offset - base) >> 2
        return None

    def write(self, address, data):
        if 0x0100 <= address < 0x0300:
            self.channels[(address >> 8) - 1].write_register(address & 0xFF, data)
            return
        if address == REG_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
            return
        window = self.decode(address)
        if window is None:
            return
        channel, name, word = window
        if name == "event_log":
            self.event_log.words[word] = data & 0xFFFFFFFF
        else:
            self.channels[channel].write_memory(name, word, data)

    def read(self, address):
        if 0x0100 <= address < 0x0300:
            return self.channels[(address >> 8) - 1].read_register(address & 0xFF)
        if address == REG_ID:
            return ID_BASE | self.revision
        if address == REG_STATUS:
            return 0
        if address == REG_EVENT_COUNT:
            return self.event_log.count & 0xFFFFFFFF
        if address == REG_LOG_POINTER:
            return self.event_log.pointer
        if address == REG_SCRATCH:
            return self.scratch
        window = self.decode(address)
        if window is None:
            return None
        channel, name, word = window
        if name == "event_log":
            return self.event_log.words.get(word)
        return self.channels[channel].memory(name).get(word)

    def run(self, streams, stops=(None, None), start=0):
        """Feeds the two streams from line start on; a channel ignores its
        lines after stops[N] (a disarm). Returns the events in the order of
        trig_event.

        The trigger unit is given the valid cycle of each event's sample, one
        cycle later for the second interpolant of a window: the data path
        latency is the same in both channels, so this orders the merge."""
        raised = {}
        self.trigger.masks = [channel.trigger_mask for channel in self.channels]
        for number, stream in enumerate(streams):
            channel = self.channels[number]
            cycles  = stream.cycles()
            for line in range(start, len(stream)):
                if stops[number] is not None and line > stops[number]:
                    break
                for event in channel.sample(line, int(cycles[line]), stream.i[line], stream.q[line]):
                    raised[(event.channel, event.index)] = event
                    self.trigger.push(event.cycle + int(event.second), event.channel, event.cause, event.index)

        ordered = [raised[(output["channel"], output["index"])] for output in self.trigger.run()]
        self.events += ordered
        return ordered
