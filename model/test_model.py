#!/usr/bin/env python3
"""Checks of the reference model against worked examples of the interface specification."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsu_model as bsu  # noqa: E402


def ports_h(values):
    return [(real, imag, 0, 0) for real, imag in values]


def beams_h(ports):
    return [(beam[0], beam[1]) for beam in bsu.beamspace(ports)]


# Spatial DFT

def test_dft_constant_ports():
    beams = beams_h(ports_h([(1000, 0)] * 8))
    assert beams == [(8000, 0)] + [(0, 0)] * 7


def test_dft_single_port():
    beams = beams_h(ports_h([(0, 0), (1, 0)] + [(0, 0)] * 6))
    assert beams == [(1, 0), (1, -1), (0, -1), (-1, -1), (-1, 0), (-1, 1), (0, 1), (1, 1)]
    # 32767 * 23170 / 2^15 = 23169.29
    beams = beams_h(ports_h([(0, 0), (32767, 0)] + [(0, 0)] * 6))
    assert beams[1] == (23169, -23169)


def test_dft_ties_away_from_zero():
    # 23170 * 8192 / 2^15 = 5792.5 exactly
    beams = beams_h(ports_h([(0, 0), (4096, 4096)] + [(0, 0)] * 6))
    assert beams[1] == (5793, 0)
    assert beams[3] == (0, -5793)


def test_dft_saturation():
    assert beams_h(ports_h([(32767, -32768)] * 8))[0] == (32767, -32768)


def test_port_packing():
    ports = [(port, -port, 100 + port, -32768) for port in range(8)]
    word = bsu.pack_ports(ports)
    assert bsu.unpack_ports(word) == ports
    assert (word >> 64) & 0xFFFF == 1
    assert (word >> 80) & 0xFFFF == 0xFFFF
    assert word >> 496 == 0x8000


# Beam lanes

def test_lane_rounding():
    assert [bsu.lane_round(value, 0) for value in (127, 128, -128, -129, 200)] == [127, 127, -128, -128, 127]
    assert [bsu.lane_round(value, 1) for value in (1, -1, 3, -3, 255, -257)] == [1, -1, 2, -2, 127, -128]
    assert [bsu.lane_round(value, 8) for value in (127, 128, -128, 32640, -32640)] == [0, 1, -1, 127, -128]


def test_co_phase_example():
    terms = bsu.lane_terms((0, 1, 1, 0), 0)
    assert terms == (1, 1, 0, 1)
    assert bsu.co_phase(terms, 0) == 1
    assert bsu.co_phase((0, 0, 5, -5), 0) == 0
    assert bsu.co_phase((0, 0, -5, 5), 0) == 1
    assert bsu.co_phase((0, 0, -5, -5), 0) == 2
    assert bsu.co_phase((0, 0, 0, -5), 0) == 3


def test_saturating_sums():
    top = (1 << 31) - 1
    assert bsu.accumulate((top - 1, 0, -(1 << 31), 0), (5, 1, -1, 0)) == (top, 1, -(1 << 31), 0)


# Selector

def test_normalization_and_metric():
    entry = {beam: (0, 0, 0, 0) for beam in range(8)}
    entry[2] = (40000, 100, 0, 0)
    assert bsu.normalization_shift(entry) == 1
    # a = 20000, d = 50: m = 20050 + isqrt(19950^2) = 40000
    assert bsu.eigen_metric(entry[2], 1) == 40000


def test_ranking_ties_go_to_lower_beam():
    entry = {beam: (100, 0, 0, 0) for beam in range(8)}
    entry[6] = (400, 0, 0, 0)
    fields = bsu.select(entry)
    assert (fields["first"], fields["second"]) == (6, 0)


def test_report_layout():
    fields = {"shift": 17, "first": 5, "first_phase": 3, "second": 2,
              "second_phase": 1, "first_metric": 0x3FFFF, "second_metric": 0x12345}
    word = bsu.report_word(1, 1, 2, 8, fields)
    assert word == (8 | 2 << 4 | 1 << 6 | 1 << 7 | 17 << 8 | 5 << 13 | 3 << 16
                    | 2 << 18 | 1 << 21 | 0x3FFFF << 24 | 0x12345 << 44)
    assert word == 0x123453FFFF2BB1E8


# Block

def uniform(h_i, h_q=0):
    return bsu.pack_ports([(h_i, h_q, 0, 0)] + [(0, 0, 0, 0)] * 7)


def run(model, tags, word):
    for tag in tags:
        model.sample(tag, word)


def test_aba_entries():
    model = bsu.BsuModel()
    word = uniform(256)
    a = bsu.pack_tag(0, 0, 0, 1, 3)
    b = bsu.pack_tag(0, 0, 1, 2, 4)
    run(model, [a] * 12 + [b] * 12 + [a] * 12, word)
    model.idle(bsu.SAMPLE_GUARD)
    model.write(bsu.ADDR_CMD, 1)
    reports = model.events[0][1].reports
    # Rhh is 1 per sample and v is zero, so m = 2 Rhh
    assert [(report & 0x7F, (report >> 24) & 0xFFFFF) for report in reports] == [(0x13, 48), (0x64, 24)]


def test_continuation_and_short_start():
    model = bsu.BsuModel()
    word = uniform(256)
    run(model, [bsu.pack_tag(0, 0, 0, 0, 0)] * 12 + [bsu.pack_tag(0, 1, 0, 0, 0)] * 3, word)
    run(model, [bsu.pack_tag(0, 1, 0, 0, 1)] * 5 + [bsu.pack_tag(0, 1, 0, 0, 2)] * 4, word)
    model.idle(bsu.SAMPLE_GUARD)
    values, _ = model.read(bsu.ADDR_STATUS)
    assert values[0] == bsu.STATUS_OPEN | bsu.STATUS_SHORT
    model.write(bsu.ADDR_CMD, 1)
    reports = model.events[0][1].reports
    # the continuation adds to the first entry, the short start adds nowhere
    assert [(report & 0x7F, (report >> 24) & 0xFFFFF) for report in reports] == [(0x00, 30), (0x01, 10)]


def test_empty_close_is_ignored():
    model = bsu.BsuModel()
    model.write(bsu.ADDR_CMD, 1)
    run(model, [bsu.pack_tag(1, 0, 0, 0, 9)] * 12, uniform(256))
    model.idle(bsu.SAMPLE_GUARD)
    model.write(bsu.ADDR_CMD, 1)
    values, _ = model.read(bsu.ADDR_STATUS)
    assert values[0] == bsu.STATUS_RANGE
    assert model.events == []


def test_compute_reset_timing():
    model = bsu.BsuModel(6)
    word = uniform(256)
    tag = bsu.pack_tag(0, 0, 0, 0, 1)
    model.write(bsu.ADDR_SHIFT, 0x0305)
    run(model, [tag] * 12, word)
    model.compute_reset(4)
    # rst_n is low at edges 1 to 4 after the line, and the domain is in reset at edges 3 to 6
    run(model, [tag] * 6, word)
    assert len(model.beamspace_out) == 14
    assert model.events == [("segment", None)]
    run(model, [tag] * 12, word)
    assert len(model.beamspace_out) == 26
    model.idle(bsu.SAMPLE_GUARD)
    assert model.read(bsu.ADDR_SHIFT)[0] == [0x808]
    model.write(bsu.ADDR_CMD, 1)
    reports = model.events[1][1].reports
    assert [(report & 0x7F, (report >> 24) & 0xFFFFF) for report in reports] == [(0x01, 24)]


def test_access_waits_for_a_pending_reset():
    model = bsu.BsuModel(6)
    model.write(bsu.ADDR_SHIFT, 0x0305)
    model.compute_reset(6)
    model.idle(1)
    assert model.read(bsu.ADDR_SHIFT)[0] == [0x808]
    model.write(bsu.ADDR_SHIFT, 0x0806)
    model.idle(20)
    assert model.read(bsu.ADDR_SHIFT)[0] == [0x806]
    assert model.events == [("segment", None)]


def test_registers():
    model = bsu.BsuModel()
    resets = [model.read(address)[0][0] for address in range(8)]
    assert resets == [0x42535501, 1, 0x808, 0, 0, 0, 0, 0]
    model.write(bsu.ADDR_SHIFT, 0x0F03)
    model.write(bsu.ADDR_IDLE, 0xFFFFFFFF)
    assert model.read(bsu.ADDR_SHIFT)[0] == [0x803]
    assert model.read(bsu.ADDR_IDLE)[0] == [0xFFFFF]


def test_reduced_lanes():
    entry = {beam: (beam * 10, 0, 0, 0) for beam in bsu.LANE_BEAMS[6]}
    fields = bsu.select(entry)
    assert (fields["first"], fields["second"]) == (7, 6)
    assert bsu.LANE_BEAMS[7] == (0, 1, 2, 3, 5, 6, 7)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
