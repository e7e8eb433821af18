# ============================================================================
# control.py : trigger merge, event log and history freeze model
# ============================================================================

WORD_MASK      = 0xFFFFFFFF
LOG_EVENTS     = 256
BANK_WORDS     = 512
POST_MINIMUM   = 4
TRIGGER_DELAY  = 3
QUEUE_ENTRIES  = 2

BANKS = ("raw0", "raw1", "sym_interp", "sym_equalized", "sym_measure")


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def event_word(channel, cause, index):
    return (channel << 40) | ((cause & 0xFF) << 32) | (index & WORD_MASK)


# ----------------------------------------------------------------------------
# event log
# ----------------------------------------------------------------------------

class EventLog:
    """Two words an event at 2 * (e mod 256), e counted from rst_n."""

    def __init__(self):
        self.words = {}
        self.count = 0

    def write(self, channel, cause, index):
        base = 2 * (self.count % LOG_EVENTS)
        self.words[base]     = index & WORD_MASK
        self.words[base + 1] = (channel << 8) | (cause & 0xFF)
        self.count += 1

    @property
    def pointer(self):
        return self.count % LOG_EVENTS


# ----------------------------------------------------------------------------
# trigger
# ----------------------------------------------------------------------------

class Trigger:
    """Qualification, two-entry merge queue and output register.

    push() takes each channel's measured symbols with the cycle of their
    meas_valid; run() returns the events in the order of trig_event, each with
    the cycle in which trig_valid shows it.
    """

    def __init__(self, masks=(0, 0)):
        self.masks   = list(masks)
        self.pending = []
        self.log     = EventLog()

    @staticmethod
    def qualify(cause, mask, armed=True):
        """The qualified cause bits, 0 when no event is raised."""
        if not armed:
            return 0
        return cause & mask & 0xFF

    def push(self, cycle, channel, cause, index, armed=True):
        qualified = self.qualify(cause, self.masks[channel], armed)
        if qualified:
            self.pending.append((cycle, channel, qualified, index & WORD_MASK))
        return qualified

    def run(self):
        """Merges the pushed events cycle by cycle. The queue holds the events
        of cycle m from cycle m + 2, its head goes to the output register
        every cycle, and channel 0 goes ahead of channel 1 in one cycle."""
        arrivals = {}
        for cycle, channel, cause, index in sorted(self.pending, key=lambda e: (e[0], e[1])):
            arrivals.setdefault(cycle + 1, []).append((channel, cause, index))
        self.pending = []

        output = []
        queue  = []
        if not arrivals:
            return output
        cycle = min(arrivals)
        last  = max(arrivals)
        while cycle <= last or queue:
            head  = queue.pop(0) if queue else None
            queue = queue + arrivals.get(cycle, [])
            if len(queue) > QUEUE_ENTRIES:
                raise OverflowError(f"merge queue overflow in cycle {cycle}")
            if head is not None:
                channel, cause, index = head
                output.append({"cycle": cycle + 1, "channel": channel, "cause": cause,
                               "index": index, "event": event_word(channel, cause, index)})
                self.log.write(channel, cause, index)
            cycle += 1
        return output

    def log_words(self):
        return dict(self.log.words)


# ----------------------------------------------------------------------------
# history
# ----------------------------------------------------------------------------

class History:
    """History bank contents with the freeze after a trigger event.

    The caller gives each accepted sample to sample() before the symbols that
    its window produces, each symbol to symbol() in order, and each event of
    the channel to event() after the symbol that raised it.
    """

    def __init__(self, enable=False, post=16, freeze_enable=False):
        self.enable        = enable
        self.post          = post
        self.freeze_enable = freeze_enable
        self.memories      = {name: {} for name in BANKS}
        self.last_sample   = None
        self.rearm()

    def rearm(self):
        self.triggered     = False
        self.held          = False
        self.complete      = False
        self.freeze_index  = 0
        self.raw_limit_set = False
        self.raw_stopped   = False
        self.raw_last      = 0

    def arm(self):
        """Arm rise: the symbol numbers restart, so a filling freeze is held."""
        if self.triggered:
            self.held = True

    @property
    def frozen(self):
        """Recording has ended: the measurement of the last symbol is written."""
        return self.triggered and (self.held or self.complete)

    def event(self, index):
        if self.triggered or not self.freeze_enable:
            return
        self.triggered    = True
        self.freeze_index = (index + max(self.post, POST_MINIMUM)) & WORD_MASK

    def sample(self, index, i, q):
        """Accepted sample number index (smp_index) goes to raw0 or raw1."""
        self.last_sample = index
        allowed = self.enable
        if self.triggered:
            if self.held or self.raw_stopped:
                allowed = False
            elif self.raw_limit_set and index != self.raw_last:
                allowed = False
            if self.raw_limit_set:
                self.raw_stopped = True
        if allowed:
            bank = "raw1" if index & 1 else "raw0"
            self.memories[bank][(index >> 1) % BANK_WORDS] = pack(i, q)

    def symbol_allowed(self, index):
        if not self.enable:
            return False
        if self.triggered and (self.held or (index & WORD_MASK) > self.freeze_index):
            return False
        return True

    def symbol(self, index, interpolant, equalized, measure_word, sample_index=None):
        """Symbol index since arm: on-time interpolant (i, q), derotated z
        (i, q) and the measurement word. sample_index is the newest sample
        of the interpolant's window, by default the last sample given."""
        newest = self.last_sample if sample_index is None else sample_index
        if self.triggered and not self.raw_limit_set and index == self.freeze_index:
            self.raw_limit_set = True
            self.raw_last      = (newest + 1) & 0xFFFFFF

        if self.symbol_allowed(index):
            address = index % BANK_WORDS
            self.memories["sym_interp"][address]    = pack(*interpolant)
            self.memories["sym_equalized"][address] = pack(*equalized)
            self.memories["sym_measure"][address]   = measure_word & WORD_MASK

        if self.triggered and (index & WORD_MASK) >= self.freeze_index:
            self.complete = True
