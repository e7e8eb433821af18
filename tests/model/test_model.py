# ============================================================================
# test_model.py : sanity checks of the reference model and its cases
# ============================================================================

import os
import sys
from functools import lru_cache

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases
import kingbird as kb

TAPS = kb.EQ_TAPS_DEFAULT


@lru_cache(maxsize=None)
def generated(name):
    plan = gen_cases.CASES[name](TAPS)
    return plan, gen_cases.simulate(plan, TAPS)


def steady_symbols(result, number):
    plan = result.case
    return [s for s in result.model.channels[number].symbols if s.index >= plan.steady]


def rms_error(symbols):
    return (sum(s.error for s in symbols) / len(symbols)) ** 0.5


@pytest.mark.parametrize("number", [0, 1])
def test_workload_locks(number):
    plan, result = generated("workload")
    symbols      = steady_symbols(result, number)
    assert len(symbols) > 1000
    assert rms_error(symbols) < 0.25 * gen_cases.half_distance(gen_cases.QAM256)


@pytest.mark.parametrize("number", [0, 1])
def test_workload_steady_state_has_no_stuff_or_skip(number):
    plan, result = generated("workload")
    channel      = result.model.channels[number]
    first_sample = min(s.sample for s in steady_symbols(result, number))
    assert not [s for s in steady_symbols(result, number) if s.stuffed]
    assert not [k for k in channel.skips if k >= first_sample]


def test_ppm_fast_clock_stuffs_symbols():
    plan, result = generated("ppm")
    assert sum(s.stuffed for s in steady_symbols(result, 0)) > 0


def test_ppm_slow_clock_skips_samples():
    plan, result = generated("ppm")
    first_sample = min(s.sample for s in steady_symbols(result, 1))
    assert [k for k in result.model.channels[1].skips if k >= first_sample]


def test_spacing_boundary_phase_stuffs_and_skips():
    plan, result = generated("spacing")
    first_sample = min(s.sample for s in steady_symbols(result, 0))
    assert sum(s.stuffed for s in steady_symbols(result, 0)) > 0
    assert [k for k in result.model.channels[0].skips if k >= first_sample]


@pytest.mark.parametrize("cause", sorted(kb.CAUSE_NAMES))
@pytest.mark.parametrize("number", [0, 1])
def test_trigger_case_fires_every_cause(cause, number):
    plan, result = generated("trigger")
    assert [e for e in result.events if e.channel == number and e.cause & cause]


def test_trigger_case_has_events_in_one_cycle():
    plan, result = generated("trigger")
    cycles = {}
    for event in result.events:
        cycles.setdefault(event.cycle + event.second, set()).add(event.channel)
    assert [cycle for cycle, channels in cycles.items() if channels == {0, 1}]


def test_equalizer_opens_multipath_channel():
    plan, result = generated("workload")
    frozen = gen_cases.CASES["workload"](TAPS)
    for channel_plan in frozen.channels:
        channel_plan.adapt = False
    fixed = gen_cases.simulate(frozen, TAPS)
    for number in (0, 1):
        adapted = rms_error(steady_symbols(result, number))
        static  = rms_error([s for s in fixed.model.channels[number].symbols if s.index >= plan.steady])
        assert adapted < 0.7 * static


def test_drain_bursts_end_on_events():
    plan, result = generated("drain")
    gaps   = result.streams[0].gaps
    ends   = [line - 1 for line in range(1, len(gaps)) if gaps[line] > 64]
    events = {e.line for e in result.events if e.channel == 0}
    assert len(ends) == 3
    assert all(line in events for line in ends)


def test_drain_disarm_point_is_quiet():
    plan, result = generated("drain")
    stop = plan.channels[1].stop
    assert all(e.line < stop - 8 for e in result.events if e.channel == 1)


def test_committed_cases_match_generator():
    for name in gen_cases.CASES:
        plan, result = generated(name)
        for file_name, lines in gen_cases.case_files(result, TAPS).items():
            path = os.path.join(gen_cases.CASES_DIR, name, file_name)
            assert os.path.exists(path), path
            with open(path) as handle:
                assert handle.read() == gen_cases.file_text(lines, TAPS), path


@pytest.mark.parametrize("number", [0, 1])
def test_ppm_stuffed_symbols_trigger(number):
    plan, result = generated("ppm")
    assert [s for s in steady_symbols(result, number) if s.stuffed and s.event]
