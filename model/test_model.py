import pytest

from eoc_model import (FRAME_WORDS_MAX, RATE_FULL, Case, Hit, Settings, build_frames,
                       case_frames, crossing, global_region, h, hit_word, mix, pattern_words,
                       stream_hit, trigger_cycles)
from gen_cases import workload_case
from gen_link_cases import write_cases as write_link_cases


def matrix_word(row, column, tot, fine):
    return (row << 23) | (column << 15) | (tot << 7) | fine


def test_mix_is_xorshift32():
    values = []
    x = 1
    for _ in range(5):
        x = mix(x)
        values.append(x)
    assert values == [270369, 67634689, 2647435461, 307599695, 2398689233]


def test_hash_stays_32_bit():
    for a in range(16):
        for b in (0, 1, 0xFFFF_FFFF, 123_456_789):
            assert 0 <= h(0xDEAD_BEEF, a, b) <= 0xFFFF_FFFF


def test_crossing_of_port_cycle():
    assert [crossing(t) for t in (1, 4, 5, 8, 9)] == [0, 0, 1, 1, 2]


def test_hit_word_carries_region_and_spacing():
    case = Case(seed=7, rate16=RATE_FULL, hit_start=64, hit_end=200, trig_mode=0,
                trig_start=0, trig_end=0, period=1, n_triggers=0, latency=40, window=4,
                link_enable=0xF, quad_isolate=0, cycles=300)
    for region in range(16):
        assert hit_word(case, region, 63) is None
        assert hit_word(case, region, 65) is None
        assert hit_word(case, region, 200) is None
        assert (hit_word(case, region, 66) >> 19) & 0xF == region


def test_stream_hit_keeps_six_column_bits():
    word = matrix_word(row=5, column=0x95, tot=0x22, fine=0x33)
    assert stream_hit(word, 0) == 0x00AA_9133
    assert stream_hit(word, 3) == 0xC0AA_9133


def test_mirrored_quadrants():
    assert [global_region(1, local) for local in range(4)] == [4, 5, 6, 7]
    assert [global_region(2, local) for local in range(4)] == [11, 10, 9, 8]
    assert [global_region(3, local) for local in range(4)] == [15, 14, 13, 12]


def test_small_frame():
    settings = Settings(latency=10, window=2)
    hits = [
        Hit(1, 10, matrix_word(5, 0x15, 0x22, 0x33)),
        Hit(1, 12, matrix_word(6, 0x15, 0x01, 0x02)),
        Hit(8, 11, matrix_word(7, 0x88, 0x10, 0x11)),
        Hit(11, 10, matrix_word(8, 0xB3, 0x20, 0x21)),
        Hit(1, 11, matrix_word(9, 0x1F, 0x30, 0x31)),
    ]
    frames = build_frames(settings, hits, [20])
    assert frames[0].words == [
        0x0000_14F0,
        0x0002_0000, 0x00AA_9133, 0x412F_9831,
        0x4000_0000,
        0x8002_0000, 0x0119_9021, 0x40E4_0811,
        0xC000_0000,
        0x0A00_0000,
    ]
    assert frames[0].hits == 4


def test_tag_and_number_wrap():
    settings = Settings(latency=8, window=1)
    frames = build_frames(settings, [], [20 + index for index in range(300)])
    last = frames[-1].words
    assert last[0] >> 20 == 299
    assert (last[1] >> 22) & 0xFF == 299 % 256
    assert last[-1] & 0xFFF == 299


def test_region_keeps_first_eight_hits():
    settings = Settings(latency=10, window=4)
    hits = [Hit(0, 10 + index // 3, matrix_word(index, 0x05, 0, 0)) for index in range(10)]
    section = build_frames(settings, hits, [20])[0].words[1:10]
    assert section[0] == 0x0008_0100
    assert [(word >> 21) & 0x1FF for word in section[1:]] == list(range(8))


def test_isolated_quadrant_is_absent():
    settings = Settings(latency=10, window=4, quad_isolate=0b0100)
    hits = [Hit(region, 11, matrix_word(1, region << 4, 0, 0)) for region in range(16)]
    words = build_frames(settings, hits, [20])[0].words
    assert (words[0] >> 4) & 0xF == 0b1011
    assert [words[index] for index in (1, 6, 11)] == [0x0004_0000, 0x4004_0000, 0xC004_0000]
    assert words[-1] == 17 << 24


def test_present_after_quadrant_goes_live():
    settings = Settings(latency=10, window=1, live_since=(0, 30, 0, 0))
    masks = [(build_frames(settings, [], [trigger])[0].words[0] >> 4) & 0xF
             for trigger in (41, 42)]
    assert masks == [0b1101, 0b1111]
    assert (build_frames(Settings(latency=10, window=1), [], [11])[0].words[0] >> 4) & 0xF == 0


def test_illegal_settings_refused():
    for latency, window in ((7, 4), (81, 4), (40, 0), (40, 5)):
        with pytest.raises(ValueError):
            Settings(latency=latency, window=window)


def test_one_trigger_per_crossing():
    base = dict(seed=3, rate16=0, hit_start=64, hit_end=64, latency=40, window=4,
                link_enable=0xF, quad_isolate=0, cycles=2000)
    periodic = Case(trig_mode=0, trig_start=101, trig_end=0, period=2, n_triggers=6,
                    trig2_start=1001, trig2_period=1, trig2_count=3, **base)
    assert trigger_cycles(periodic) == [101, 105, 109, 1001]
    random = Case(trig_mode=1, trig_start=100, trig_end=1500, period=3, n_triggers=0, **base)
    crossings = [crossing(t) for t in trigger_cycles(random)]
    assert crossings == sorted(set(crossings))
    assert len(crossings) > 100


def test_workload_frames_are_full():
    case = workload_case()
    frames = case_frames(case)
    assert len(frames) == 24
    for frame in frames:
        assert len(frame.words) == FRAME_WORDS_MAX
        assert frame.words[-1] >> 24 == FRAME_WORDS_MAX


def test_pattern_is_prbs7_from_the_seed():
    words, state = pattern_words(127)
    bits = [(word >> (15 - index)) & 1 for word in words for index in range(16)]
    assert all(bits[n] == bits[n - 6] ^ bits[n - 7] for n in range(7, len(bits)))
    assert bits[:127] == bits[127:254]
    assert sum(bits[:127]) == 64
    assert words[:4] == [0x020C, 0x28F2, 0x2CEA, 0x7D0E]
    assert state == words[-1] & 0x7F


def test_link_pattern_file_holds_one_period(tmp_path):
    write_link_cases(tmp_path)
    lines = (tmp_path / "link_pattern.expect.hex").read_text().splitlines()
    assert lines[0].startswith("//")
    words = [int(line, 16) for line in lines[1:]]
    assert len(words) == 127
    assert words == pattern_words(127)[0]
    assert words[:4] == [0x020C, 0x28F2, 0x2CEA, 0x7D0E]

    # a second period continues from the state that the first left
    again, _ = pattern_words(127, words[-1] & 0x7F)
    assert again == words
