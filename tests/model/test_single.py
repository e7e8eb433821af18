# ============================================================================
# test_single.py : single acquisition of release 1.1 in the model
# ============================================================================

import os
import sys
from functools import lru_cache

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import kingbird as kb

TAPS    = kb.EQ_TAPS_DEFAULT
CONTROL = kb.channel_register(0, kb.CH_CONTROL)
STATUS  = kb.channel_register(0, kb.CH_STATUS)
HISTORY = kb.channel_register(0, kb.CH_HISTORY)


@lru_cache(maxsize=None)
def every_symbol_case():
    """Both channels raise an event on every symbol."""
    plan = gen_cases.CASES["ahb_wait"](TAPS)
    return plan, plan.streams()


def configured(single, revision=kb.REVISION_1_1):
    plan, streams = every_symbol_case()
    model = kb.Kingbird(TAPS, revision)
    for address, data in plan.config():
        if address == CONTROL and single:
            data |= kb.CONTROL_SINGLE
        model.write(address, data)
    return model, streams


def feed(model, stream, lines):
    """Channel 0's events from the given lines of its stream."""
    channel = model.channels[0]
    cycles  = stream.cycles()
    events  = []
    for line in lines:
        events += channel.sample(line, int(cycles[line]), stream.i[line], stream.q[line])
    return events


def test_first_event_leaves_and_later_ones_are_held():
    model, streams = configured(single=True)
    events = model.run(streams)
    first  = [e for e in events if e.channel == 0]
    other  = [e for e in events if e.channel == 1]
    assert len(first) == 1
    assert first[0].index == 0
    assert len(other) == len(model.channels[1].symbols)
    assert model.read(kb.REG_EVENT_COUNT) == 1 + len(other)


def test_fired_and_single_read_back():
    model, streams = configured(single=True)
    assert model.read(CONTROL) & kb.CONTROL_SINGLE
    assert not model.read(STATUS) & kb.STATUS_FIRED
    model.run(streams)
    assert model.read(STATUS) & kb.STATUS_FIRED
    assert not model.read(kb.channel_register(1, kb.CH_STATUS)) & kb.STATUS_FIRED
    model.write(HISTORY, 1 << 16 | 16)
    assert not model.read(STATUS) & kb.STATUS_FIRED


def test_rearm_reopens_for_one_event():
    model, streams = configured(single=True)
    stream = streams[0]
    before = feed(model, stream, range(0, 200))
    model.write(HISTORY, 1 << 16 | 16)
    after  = feed(model, stream, range(200, len(stream)))
    assert len(before) == 1
    assert len(after) == 1
    held = [s for s in model.channels[0].symbols if before[0].index < s.index < after[0].index]
    assert held and not any(s.event for s in held)


def test_arm_rise_reopens():
    model, streams = configured(single=True)
    stream  = streams[0]
    control = model.read(CONTROL)
    feed(model, stream, range(0, 100))
    model.write(CONTROL, control & ~1)
    assert model.read(STATUS) & kb.STATUS_FIRED
    model.write(CONTROL, control)
    assert not model.read(STATUS) & kb.STATUS_FIRED
    assert len(feed(model, stream, range(100, len(stream)))) == 1


def test_single_off_keeps_fired_and_releases_events():
    model, streams = configured(single=True)
    stream  = streams[0]
    control = model.read(CONTROL)
    assert len(feed(model, stream, range(0, 100))) == 1
    model.write(CONTROL, control & ~kb.CONTROL_SINGLE)
    released = feed(model, stream, range(100, 200))
    assert len(released) > 1
    assert model.read(STATUS) & kb.STATUS_FIRED
    model.write(CONTROL, control)
    assert not feed(model, stream, range(200, len(stream)))


def test_single_at_zero_matches_release_1_0():
    plan, _        = every_symbol_case()
    base           = gen_cases.simulate(plan, TAPS)
    model, streams = configured(single=False)
    events         = model.run(streams)
    assert events
    assert [e.word() for e in events] == [e.word() for e in base.events]


def test_release_1_0_ignores_single():
    model, streams = configured(single=True, revision=kb.REVISION_1_0)
    events = model.run(streams)
    assert not model.read(CONTROL) & kb.CONTROL_SINGLE
    assert not model.read(STATUS) & kb.STATUS_FIRED
    assert len([e for e in events if e.channel == 0]) == len(model.channels[0].symbols)


def test_id_revision():
    assert kb.Kingbird(TAPS).read(kb.REG_ID) == 0x4B420100
    assert kb.Kingbird(TAPS, kb.REVISION_1_1).read(kb.REG_ID) == 0x4B420101
