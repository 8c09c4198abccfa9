# Reference model unit tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import utx_model as model  # noqa: E402
from utx_model import Profile  # noqa: E402


def levels(words, profile):
    return [(level_i, level_q) for level_i, level_q, _ in model.map_burst(words, profile)]


def test_mapper_64qam_levels():
    # bits 000 001 | 011 010 | 110 111 | 101 100, then zeros
    profile = Profile(Profile.encode(4, 0, 0))
    symbols = levels([0x05ADEC00], profile)
    assert symbols == [(-7, -5), (-3, -1), (1, 3), (5, 7), (-7, -7), (-7, -7)], symbols


def test_mapper_qpsk_data():
    profile = Profile(Profile.encode(0, 0, 0))
    symbols = levels([0x40000000], profile)
    assert symbols[0] == (5, -5), symbols[0]
    assert len(symbols) == 16
    assert symbols[1:] == [(5, 5)] * 15


def test_mapper_preamble_and_16qam():
    # QPSK1 preamble bits 10 01, then 16-QAM 00 11 | 10 01
    profile = Profile(Profile.encode(2, 1, 4))
    symbols = levels([0b1001_0011_1001 << 20], profile)
    assert symbols[:4] == [(-7, 7), (7, -7), (-6, 2), (6, -2)], symbols[:4]
    assert len(symbols) == 2 + 7


def test_mapper_8qam_and_32qam():
    # 8-QAM: I 11, Q 0 then I 01, Q 1
    symbols = levels([0b110_011 << 26], Profile(Profile.encode(1, 0, 0)))
    assert symbols[:2] == [(2, 5), (-2, -5)], symbols[:2]
    assert len(symbols) == 11

    # 32-QAM: I 100, Q 10 then I 001, Q 00
    symbols = levels([0b10010_00100 << 22], Profile(Profile.encode(3, 0, 0)))
    assert symbols[:2] == [(7, 6), (-5, -6)], symbols[:2]
    assert len(symbols) == 7


def test_mapper_bit_order_across_words():
    # a 64-QAM symbol straddles words 0 and 1: the last two bits of word 0
    # are its two most significant I bits
    profile = Profile(Profile.encode(4, 0, 0))
    symbols = model.map_burst([0x00000003, 0x80000000], profile)
    assert symbols[5][:2] == (3, -7), symbols[5]
    assert symbols[5][2] == 1
    assert symbols[4][2] == 0


def test_code_zero():
    assert model.CODES[0] == [1] * 128


def test_code_one():
    # s = 1 0 0 0 0 0 0, then s[n+7] = s[n+6] xor s[n]: 1 1 1 1 1 1 1 0 1
    expected = [-1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, -1, -1, -1, 1, -1]
    assert model.CODES[1][:16] == expected, model.CODES[1][:16]
    assert model.CODES[1][127] == 1
    assert sum(model.CODES[1][:127]) == -1
    assert model.CODES[2][:127] == model.CODES[1][1:127] + model.CODES[1][:1]


def test_code_hopping():
    assert model.hop_code(0, 55) == 0
    assert model.hop_code(1, 0) == 1
    assert model.hop_code(1, 126) == 127
    assert model.hop_code(1, 127) == 1
    assert model.hop_code(127, 1) == 1


def test_spread_single_symbol():
    symbols = [(0, 0)] * 128
    symbols[1] = (3, -2)
    chips = model.spread_interval(symbols, 0)
    assert chips[0] == (-3, 2) and chips[1] == (3, -2) and chips[127] == (3, -2)
    symbols[0] = (7, 7)
    chips = model.spread_interval(symbols, 0)
    assert chips[0] == (4, 9)


def test_sine_table_symmetry():
    assert model.SINE[0] == 50
    assert model.SINE[255] == 16383
    for angle in range(1024):
        assert model.nco_sin(angle) == -model.nco_sin(angle + 512)
        assert model.nco_cos(angle) == model.nco_sin(angle + 256)
    for index in range(256):
        assert model.nco_sin(256 + index) == model.nco_sin(255 - index)
        power = model.nco_sin(index) ** 2 + model.nco_cos(index) ** 2
        assert abs(power - 16383 ** 2) < 2 * 16383


def test_rrc_entries():
    # g(0) = 1 - b + 4 b / pi = 1.068310, times 8192 = 8751.6
    centre = 64 * model.RRC_SPAN
    assert model.RRC[centre] == 8752
    assert max(model.RRC) == 8752

    # g(1) = b / sqrt(2) ((1 + 2/pi) sin(pi) + (1 - 2/pi) cos(pi)) = -0.064236
    assert model.RRC[centre + 128] == -526
    assert model.RRC[centre - 128] == -526

    # g(2) = -1 / (2 pi (1 - 4)) = 1 / (6 pi), times 8192 = 434.6
    assert model.RRC[centre + 256] == 435


def test_saturation():
    assert model.saturate(2048, 12) == 2047
    assert model.saturate(-2049, 12) == -2048
    assert model.saturate(-2048, 12) == -2048
    assert model.saturate(9000, 14) == 8191
    assert model.summer([8191, 8191, 8191, 8191]) == 2047
    assert model.summer([-8192, -8192, -8192, -8192]) == -2048
    assert model.summer([3, 0, 0, 0]) == 0
    assert model.summer([-1, 0, 0, 0]) == -1


def test_preequalizer_rounding_and_saturation():
    taps = [(0, 0)] * model.TAPS
    taps[0] = (0x7FFF, 0)
    taps[1] = (0x7FFF, 0)
    output, clipped = model.equalize([(1023, -1024)] * 2, [tuple(taps)] * 2)
    assert output == [(2046, -2048), (2047, -2048)] and clipped == 1, output
    output, clipped = model.equalize([(448, -448), (0, 0)], [model.identity_taps(1)] * 2)
    assert output == [(0, 0), (448, -448)] and clipped == 0
    taps = [(0, 0)] * model.TAPS
    taps[0] = (0x2000, 0x2000)
    output, _ = model.equalize([(3, 0)], [tuple(taps)])
    assert output == [(2, 2)], output


def test_fixed_interpolator_impulse():
    output = model.fixed_interpolator([32] + [0] * 4)
    assert output[:13] == [1, 3, 6, 10, 15, 18, 19, 18, 15, 10, 6, 3, 1], output[:13]
    assert output[13:] == [0] * 12


def test_nco_output():
    assert model.channel_output(1000, 0, 0, 2048) == 1000
    assert model.channel_output(1000, 0, 0, 4095) == 2000
    assert model.channel_output(0, 1000, 1 << 30, 2048) == -1000


def test_lead():
    assert model.lead_ticks(0, 0) == model.LEAD_FIXED + (model.RRC_SPAN // 2 + 1) * 2
    assert model.frame_ticks(0, 4) == 4096
    assert model.frame_ticks(5, 0) == 128 * 64


def test_offset_latched_at_release():
    # move channel 0 from 2048.25 to 1.5 ticks while burst A is on air
    lead = model.lead_ticks(0, 0)
    actions = []

    def write(cycle, address, data):
        actions.append(dict(kind="write", cycle=cycle, address=address, data=data))

    def burst(cycle, start, words):
        beats = [start, words] + [0x9C3A5E17] * words
        for index, data in enumerate(beats):
            actions.append(dict(kind="beat", cycle=cycle + index, tdest=0, data=data, keep=0xF,
                                last=index == len(beats) - 1))

    write(10, model.top_channel_address(0, model.TOP_TIMING_OFFSET), (2048 << 5) | 8)
    burst(100, 100 + lead + 2048, 4)
    write(130 * model.TICK_CYCLES, model.top_channel_address(0, model.TOP_TIMING_OFFSET), (1 << 5) | 16)
    burst(131 * model.TICK_CYCLES, 400 + lead + 1, 4)
    modulator = model.Modulator(actions, 600).run()
    anchors = [(anchor.tick, anchor.fraction) for anchor in modulator.channels[0].anchors]
    assert anchors == [(100, 8), (400, 16)], anchors


def test_offset_write_window():
    # held by the end of phase 8: taken in that tick's window, else in the next tick's
    tick = 100 * model.TICK_CYCLES
    assert model.offset_take_cycle(tick + 2, "early") == tick + 9
    assert model.offset_take_cycle(tick + 2, "late") == tick + 10
    assert model.offset_take_cycle(tick + 11, "early") == tick + 9
    assert model.offset_take_cycle(tick + 12, "early") == tick + model.TICK_CYCLES + 9
    assert model.offset_take_cycle(tick + 12, "late") == tick + model.TICK_CYCLES + 10
    assert model.offset_take_cycle(tick + 6, "late") == tick + model.TICK_CYCLES + 10


def test_offset_write_in_release_tick():
    # a write presented in phase 1 of the release tick moves the integer part by one tick and changes
    # the fraction: the burst goes out on the whole old offset, the next one on the whole new offset
    lead = model.lead_ticks(0, 0)
    address = model.top_channel_address(0, model.TOP_TIMING_OFFSET)
    actions = [dict(kind="write", cycle=10, address=address, data=(20 << 5) | 3)]
    for start in (300 + lead + 20, 500 + lead + 21):
        beats = [start, 2, 0x5A5A0F0F, 0x12345678]
        for index, data in enumerate(beats):
            actions.append(dict(kind="beat", cycle=200 + len(actions), tdest=0, data=data, keep=0xF,
                                last=index == len(beats) - 1))
    actions.append(dict(kind="write", cycle=300 * model.TICK_CYCLES + 1, address=address, data=(21 << 5) | 17))
    actions.append(dict(kind="read", cycle=300 * model.TICK_CYCLES + 2, address=address))
    for timing in ("early", "late"):
        modulator = model.Modulator(actions, 700, timing).run()
        anchors = [(anchor.tick, anchor.fraction) for anchor in modulator.channels[0].anchors]
        assert anchors == [(300, 3), (500, 17)], (timing, anchors)
        assert modulator.reads == [(21 << 5) | 17], (timing, modulator.reads)


def scdma_actions(fraction):
    # channel 0 in S-CDMA, k = 0, K = 1, at Oi = 5 with the given fraction
    actions = [dict(kind="write", cycle=10, address=model.top_channel_address(0, model.TOP_CH_CFG),
                    data=model.encode_ch_cfg(1, 0)),
               dict(kind="write", cycle=20, address=model.top_channel_address(0, model.TOP_TIMING_OFFSET),
                    data=(5 << 5) | fraction)]
    return actions


def scdma_burst(actions, cycle, start, words, first_symbol):
    beats = [start, words | (first_symbol << 16)] + [0x6B1D93E4] * words
    for index, data in enumerate(beats):
        actions.append(dict(kind="beat", cycle=cycle + index, tdest=0, data=data, keep=0xF,
                            last=index == len(beats) - 1))


def test_empty_frame_keeps_fraction():
    # frames start at ticks 233, 489, 745 and 1001; one burst for air frame 768 is released at 489
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    modulator = model.Modulator(actions, 1200).run()
    anchors = [(anchor.tick, anchor.fraction) for anchor in modulator.channels[0].anchors]
    assert anchors == [(233, 0), (489, 0), (745, 24), (1001, 24)], anchors


def test_frame_takes_last_fraction():
    # burst A is released at 24/32, then the fraction alone moves to 9/32 before burst B of the same frame
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    actions.append(dict(kind="write", cycle=500 * model.TICK_CYCLES,
                        address=model.top_channel_address(0, model.TOP_TIMING_OFFSET), data=(5 << 5) | 9))
    scdma_burst(actions, 510 * model.TICK_CYCLES, 768, 4, 64)
    for timing in ("early", "late"):
        modulator = model.Modulator(actions, 1200, timing).run()
        anchors = [(anchor.tick, anchor.fraction) for anchor in modulator.channels[0].anchors]
        fractions = [burst.fraction for burst in modulator.bursts]
        assert fractions == [24, 9], (timing, fractions)
        assert anchors == [(233, 0), (489, 0), (745, 9), (1001, 9)], (timing, anchors)


def offset_write(actions, tick, value):
    actions.append(dict(kind="write", cycle=tick * model.TICK_CYCLES,
                        address=model.top_channel_address(0, model.TOP_TIMING_OFFSET), data=value))


def anchor_list(modulator):
    return [(anchor.tick, anchor.fraction) for anchor in modulator.channels[0].anchors]


def test_grid_follows_register_before_release():
    # no burst yet, so the move from Oi 5 to 7 places the next frames two ticks earlier
    actions = scdma_actions(24)
    offset_write(actions, 300, (7 << 5) | 3)
    for timing in ("early", "late"):
        anchors = anchor_list(model.Modulator(actions, 1000, timing).run())
        assert anchors == [(233, 0), (487, 0), (743, 0), (999, 0)], (timing, anchors)


def test_empty_frame_keeps_release_offset():
    # the burst for air frame 768 goes out at Oi 5; the move to Oi 6 on air leaves the grid alone
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    offset_write(actions, 800, (6 << 5) | 2)
    for timing in ("early", "late"):
        modulator = model.Modulator(actions, 1300, timing).run()
        anchors = anchor_list(modulator)
        assert anchors == [(233, 0), (489, 0), (745, 24), (1001, 24), (1257, 24)], (timing, anchors)
        assert modulator.channels[0].timing_offset == (6 << 5) | 2


def test_frame_takes_last_release_offset():
    # burst A at 5 + 24/32, then burst B of the same frame at 6 + 9/32: the frame goes out on B's value
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    offset_write(actions, 500, (6 << 5) | 9)
    scdma_burst(actions, 510 * model.TICK_CYCLES, 768, 4, 64)
    for timing in ("early", "late"):
        anchors = anchor_list(model.Modulator(actions, 1200, timing).run())
        assert anchors == [(233, 0), (489, 0), (744, 9), (1000, 9)], (timing, anchors)


def test_grid_follows_register_after_switch():
    # Oi 8 is written with the grid held at 5, and the grid takes it after a switch to TDMA and back
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    offset_write(actions, 1100, 8 << 5)
    address = model.top_channel_address(0, model.TOP_CH_CFG)
    actions.append(dict(kind="write", cycle=1110 * model.TICK_CYCLES, address=address,
                        data=model.encode_ch_cfg(0, 0)))
    actions.append(dict(kind="write", cycle=1120 * model.TICK_CYCLES, address=address,
                        data=model.encode_ch_cfg(1, 0)))
    anchors = anchor_list(model.Modulator(actions, 1300).run())
    assert anchors == [(233, 0), (489, 0), (745, 24), (1001, 24), (1254, 24)], anchors


def released_tick(modulator, start):
    for line in modulator.log:
        if f"burst for {start} released" in line:
            return int(line.split(":")[0].split()[1])
    return None


def test_grid_raised_release_waits_for_boundary():
    # B fills frame 1024 at Oi 5, then Oi rises to 6 and C for 1280 is queued early. The register's window
    # opens at tick 1000, one tick before B's frame edge at 1001, so C waits for 1001.
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    scdma_burst(actions, 760 * model.TICK_CYCLES, 1024, 4, 0)
    offset_write(actions, 800, (6 << 5) | 2)
    scdma_burst(actions, 810 * model.TICK_CYCLES, 1280, 4, 0)
    for timing in ("early", "late"):
        modulator = model.Modulator(actions, 1600, timing).run()
        anchors = anchor_list(modulator)
        assert released_tick(modulator, 1280) == 1001, (timing, modulator.log)
        assert anchors == [(233, 0), (489, 0), (745, 24), (1001, 24), (1256, 2), (1512, 2)], (timing, anchors)
        assert [burst.state for burst in modulator.bursts] == ["launched"] * 3, timing


def test_grid_lowered_late_head_dropped():
    # Oi falls from 5 to 4 after A's release. Q for 1024 is queued at a cycle chosen for each timing, so
    # that it is first judged in tick 1001, where only the register's window holds. It waits there and is
    # dropped as late in tick 1002.
    queued = {"early": 1000 * model.TICK_CYCLES + 5, "late": 998 * model.TICK_CYCLES + 5}
    for timing in ("early", "late"):
        actions = scdma_actions(24)
        scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
        offset_write(actions, 600, (4 << 5) | 9)
        scdma_burst(actions, queued[timing], 1024, 4, 0)
        modulator = model.Modulator(actions, 1300, timing).run()
        anchors = anchor_list(modulator)
        assert [burst.state for burst in modulator.bursts] == ["launched", "dropped"], timing
        assert any(line.startswith("tick 1002: channel 0 burst for 1024 dropped") for line in modulator.log), timing
        assert modulator.channels[0].late_count == 1, timing
        assert modulator.irq_status_value() == 1 << 4, timing
        assert anchors == [(233, 0), (489, 0), (745, 24), (1001, 24), (1257, 24)], (timing, anchors)


def test_grid_lowered_fill_frame_lengthens():
    # Oi falls from 5 to 4 and C for 1024 is queued early. It is released in tick 746, one tick after
    # A's frame edge, and the frame it fills runs 257 ticks, to 1002.
    actions = scdma_actions(24)
    scdma_burst(actions, 100 * model.TICK_CYCLES, 768, 4, 0)
    offset_write(actions, 600, (4 << 5) | 9)
    scdma_burst(actions, 610 * model.TICK_CYCLES, 1024, 4, 0)
    for timing in ("early", "late"):
        modulator = model.Modulator(actions, 1300, timing).run()
        anchors = anchor_list(modulator)
        assert released_tick(modulator, 1024) == 746, (timing, modulator.log)
        assert anchors == [(233, 0), (489, 0), (745, 24), (1002, 9), (1258, 9)], (timing, anchors)


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            line = error.__traceback__.tb_next.tb_lineno if error.__traceback__.tb_next else 0
            print(f"FAIL {test.__name__}, line {line}: {error}", flush=True)
        else:
            passed += 1
            print(f"pass {test.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
