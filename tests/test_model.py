"""Directed cases for the amt_port reference model, worked by hand from the interface specification."""

import pytest

from model.amt_model import PortModel, bip3_contribution, decode_marker
from model.stimulus import LaneSource, Traffic, data_block, marker_block, run

SHORT = 256
START = 3000
FIRST_VISIT = START + 257


def port(spacing=SHORT, depth=32, **options):
    model = PortModel(ref_depth=depth, trace=True, **options)
    model.write("SPACING", spacing)
    return model


def samples_of(model, lane):
    return [(edge, skew) for edge, visited, skew in model.sample_log if visited == lane]


def lookups_of(model, lane):
    return [entry for entry in model.lookup_log if entry[1] == lane]


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


# markers and BIP3

def test_marker_encodings_and_bip3_bits():
    for pcs_lane in range(20):
        assert decode_marker(marker_block(pcs_lane, 0x00)) == pcs_lane
    lane0 = marker_block(0, 0x00)
    assert (lane0 >> 2) & 0xFFFFFF == 0x2168C1
    assert decode_marker(lane0 ^ (1 << 40)) is None
    assert decode_marker(lane0 ^ 0x3) is None
    assert decode_marker(data_block(0)) is None

    # bit 2 is BIP3 bit 0, bit 65 bit 7, sync bits 0 and 1 go to bits 3 and 4
    assert bip3_contribution(1 << 2) == 0x01
    assert bip3_contribution(1 << 65) == 0x80
    assert bip3_contribution(1 << 13) == 0x08
    assert bip3_contribution(0x1) == 0x08
    assert bip3_contribution(0x2) == 0x10
    assert bip3_contribution(data_block(1)) == 0x11
    # a marker's own octets cancel, leaving its sync bit
    assert bip3_contribution(marker_block(7, 0x5A)) == 0x08


# lock

def single_lane_beats(model, blocks, tag, bus=0):
    beats = {}
    for edge, block in enumerate(blocks):
        beat = model.step([(bus, 1, block, tag)])
        beats[edge] = beat[bus]
    for edge in range(len(blocks), len(blocks) + 3):
        beats[edge] = model.step()[bus]
    return beats


def test_lock_at_short_spacing_and_status_latency():
    model = port()
    blocks = [marker_block(7, 0) if n % SHORT == 0 else data_block(n) for n in range(SHORT + 2)]
    beats = single_lane_beats(model, blocks, tag=4)

    # block n is taken at edge n, its beat changes the outputs at edge n + 3
    assert beats[0] == (0, 0, 0, 0, 0)
    assert beats[3] == (1, 4, 1, 0, 0)
    assert beats[4] == (1, 4, 0, 0, 0)
    assert beats[SHORT + 2] == (1, 4, 0, 0, 0)
    assert beats[SHORT + 3] == (1, 4, 1, 1, 7)
    assert beats[SHORT + 4] == (1, 4, 0, 1, 7)
    assert model.read("LOCKED") == 1 << 4
    assert model.read("LANE_STATUS", lane=4) == 0x701


def test_lock_at_full_spacing():
    model = PortModel()
    assert model.read("SPACING") == 16384
    source = LaneSource(12, 19, 16384, period=1)
    traffic = Traffic([source])
    run(model, traffic, 16384)
    assert model.read("LANE_STATUS", lane=12) == (19 << 8) | 0x2
    assert model.read("LOCKED") == 0
    run(model, traffic, 16385)
    assert model.read("LANE_STATUS", lane=12) == (19 << 8) | 0x1
    assert model.read("LOCKED") == 1 << 12


def test_tentative_marker_of_another_lane_restarts_the_count():
    model = port()
    blocks = [marker_block(3, 0)] + [data_block(n) for n in range(1, SHORT)]
    blocks += [marker_block(5, 0)] + [data_block(n) for n in range(1, SHORT)]
    blocks += [marker_block(5, 0)]
    single_lane_beats(model, blocks[:SHORT + 1], tag=2)
    assert model.read("LANE_STATUS", lane=2) == (5 << 8) | 0x2
    single_lane_beats(model, blocks[SHORT + 1:], tag=2)
    assert model.read("LANE_STATUS", lane=2) == (5 << 8) | 0x1


def test_tentative_data_block_at_the_expected_position_unlocks():
    model = port()
    blocks = [marker_block(3, 0)] + [data_block(n) for n in range(1, SHORT + 1)]
    single_lane_beats(model, blocks, tag=2)
    assert model.read("LANE_STATUS", lane=2) == 0


def test_loss_after_four_bad_markers():
    model = port()
    source = LaneSource(6, 6, SHORT, period=1, schedule=[(0, 6), (2 * SHORT, None)])
    traffic = Traffic([source])
    run(model, traffic, 5 * SHORT)
    assert model.read("LOCKED") == 1 << 6
    assert model.read("MARKER_ERRORS", lane=6) == 3
    assert model.read("LOCK_LOSSES", lane=6) == 0
    run(model, traffic, 5 * SHORT + 1)
    assert model.read("LOCKED") == 0
    assert model.read("MARKER_ERRORS", lane=6) == 4
    assert model.read("LOCK_LOSSES", lane=6) == 1


def test_valid_marker_clears_the_invalid_count_and_markers_between_are_ignored():
    # expected positions 512, 768, 1024 bad, 1280 good, 1536, 1792, 2048, 2304 bad,
    # and markers at 700 (another lane) and 1900 (its own lane) off position
    model = port()
    good = {0, SHORT, 5 * SHORT, 1900}
    blocks = [marker_block(6, 0) if n in good else data_block(n) for n in range(9 * SHORT + 1)]
    blocks[700] = marker_block(9, 0)
    single_lane_beats(model, blocks[:9 * SHORT], tag=6)
    assert model.read("LOCKED") == 1 << 6
    assert model.read("MARKER_ERRORS", lane=6) == 6
    assert model.read("LOCK_LOSSES", lane=6) == 0
    single_lane_beats(model, blocks[9 * SHORT:], tag=6)
    assert model.read("LOCKED") == 0
    assert model.read("MARKER_ERRORS", lane=6) == 7
    assert model.read("LOCK_LOSSES", lane=6) == 1


def test_bip_worked_by_hand():
    # A marker whose BIP7 is the complement of its BIP3 contributes 0x08 (its sync
    # bit), one with other BIP fields 0xF7 ^ BIP3 ^ BIP7, and a zero-payload data
    # block 0x10. Between markers there are 255 data blocks.
    model = port()
    zeros = [data_block(0)] * (SHORT - 1)
    sequence = [
        marker_block(1, 0x00),        # tentative
        marker_block(1, 0x18),        # locks, not checked
        marker_block(1, 0x18),        # 0x08 ^ 0x10 = 0x18, good
        marker_block(1, 0x19, 0xE7),  # BIP3 error, contributes 0xF7 ^ 0x19 ^ 0xE7 = 0x09
        marker_block(1, 0x19, 0xE6),  # 0x09 ^ 0x10 = 0x19, good
        marker_block(1, 0x18, 0x00),  # BIP7 error
    ]
    blocks = []
    for marker in sequence:
        blocks += [marker] + zeros
    single_lane_beats(model, blocks[:-(SHORT - 1)], tag=11, bus=1)
    assert model.read("LOCKED") == 1 << 11
    assert model.read("BIP3_ERRORS", lane=11) == 1
    assert model.read("BIP7_ERRORS", lane=11) == 1


def test_bip_error_counts_on_a_scrambled_stream():
    model = port()
    source = LaneSource(8, 2, SHORT, period=1, bad_bip3=[2 * SHORT, 4 * SHORT],
                        bad_bip7=[3 * SHORT, 4 * SHORT, 6 * SHORT])
    run(model, Traffic([source]), 7 * SHORT + 1)
    assert model.read("LOCKED") == 1 << 8
    assert model.read("BIP3_ERRORS", lane=8) == 2
    assert model.read("BIP7_ERRORS", lane=8) == 3
    assert model.read("MARKER_ERRORS", lane=8) == 0


def test_bip_is_not_checked_at_the_locking_marker():
    model = port()
    source = LaneSource(8, 2, SHORT, period=1, bad_bip3=[SHORT], bad_bip7=[SHORT])
    run(model, Traffic([source]), 2 * SHORT + 1)
    assert model.read("LOCKED") == 1 << 8
    assert model.read("BIP3_ERRORS", lane=8) == 0
    assert model.read("BIP7_ERRORS", lane=8) == 0


def test_tag_out_of_range():
    model = port()
    marker = marker_block(0, 0)
    beats = [model.step([(0, 1, marker, 15), (1, 1, data_block(5), 25)])]
    beats += [model.step([(1, 1, marker, 3)]) for _ in range(3)]
    assert beats[3] == ((1, 15, 1, 0, 0), (1, 25, 0, 0, 0))
    assert model.read("BAD_TAGS") == (4 << 16) | 1
    assert model.read("LANE_STATUS", lane=15) == 0
    assert model.read("LANE_STATUS", lane=3) == 0

    for _ in range(0x10000):
        model.step([(0, 1, marker, 20)])
    assert model.read("BAD_TAGS") & 0xFFFF == 0xFFFF

    model.step(command="start")
    assert model.read("BAD_TAGS") == 0


# skew

def lagging_port(lag, depth=32, lane_pcs=1):
    model = port(depth=depth)
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=0), LaneSource(10, lane_pcs, SHORT, delay=lag)])
    return model, traffic


def test_lagging_lane_is_sampled_at_every_visit():
    model, traffic = lagging_port(100)
    end = FIRST_VISIT + 20 * 50
    run(model, traffic, end, {START: "start"})

    # lane 10 is visited at FIRST_VISIT + 10 + 20k
    expected = [(FIRST_VISIT + 10 + 20 * visit, 100) for visit in range(50)]
    assert samples_of(model, 10) == expected
    assert samples_of(model, 0) == [(FIRST_VISIT + 20 * visit, 0) for visit in range(50)]
    assert model.read("SAMPLES", lane=10) == 50
    assert model.read("RUN_MIN", lane=10) == 100
    assert model.read("RUN_MAX", lane=10) == 100
    assert model.read("LAST", lane=10) == 100
    assert model.read("BASE", lane=10) == 100
    assert model.read("HIST", lane=10, index=64) == 50
    assert model.read("OUT_OF_SPAN", lane=10) == 0
    assert model.read("SAMPLES", lane=5) == 0


def test_leading_lane_negative_skew_at_reduced_rate():
    model = port()
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=100), LaneSource(10, 1, SHORT, delay=0)])
    end = FIRST_VISIT + 20 * 60
    run(model, traffic, end, {START: "start"})

    # lane 10 block 300 at 3000 is held, its reference block at 3100 resolves it at the
    # first visit (3267); the next block taken after the slot frees is resolved 120 later
    expected = [(FIRST_VISIT + 10 + 120 * sample, -100) for sample in range(10)]
    assert samples_of(model, 10) == expected
    assert model.read("SAMPLES", lane=10) == 10
    assert model.read("SAMPLES", lane=0) == 60
    assert signed(model.read("RUN_MIN", lane=10)) == -100
    assert signed(model.read("RUN_MAX", lane=10)) == -100
    assert model.read("OUT_OF_SPAN", lane=10) == 0
    gaps = [later - earlier for (earlier, _), (later, _) in zip(expected, expected[1:])]
    assert all(gap <= 100 + 20 for gap in gaps)


def test_lag_beyond_the_ring_counts_only_once_the_ring_is_full():
    # Depth 16 spans 150 cycles, and a 200-cycle lag misses behind the reference. Both
    # lanes send at the clear's first edge, whose blocks are neither stored nor looked
    # up, so the ring's 16th write is the reference's block taken at 3,160.
    model, traffic = lagging_port(200, depth=16)
    run(model, traffic, START + 160 + 3, {START: "start"})
    assert model.read("OUT_OF_SPAN", lane=10) == 0
    assert [entry[3] for entry in lookups_of(model, 10)] == ["behind"] * 15

    run(model, traffic, START + 160 + 4)
    assert model.read("OUT_OF_SPAN", lane=10) == 1
    run(model, traffic, 4000)
    assert model.read("OUT_OF_SPAN", lane=10) == 84
    assert model.read("SAMPLES", lane=10) == 0


def test_same_cycle_blocks_of_the_same_index_are_a_hit():
    model, traffic = lagging_port(0)
    run(model, traffic, FIRST_VISIT + 20 * 10, {START: "start"})
    outcomes = {entry[3] for entry in lookups_of(model, 10)}
    assert outcomes == {"hit"}
    assert samples_of(model, 10) == [(FIRST_VISIT + 10 + 20 * visit, 0) for visit in range(10)]


def test_back_to_back_reference_overwrites_the_entry_of_a_block_of_the_same_edge():
    # Lane 10 lags the reference by 19 blocks, beyond the 16 entries. The reference
    # pauses after block 399 (3,990) and makes up its 30 missed blocks one per cycle
    # from 4,300, block n at 3,900 + n up to block 433. Lane 10's block 400 (index 144,
    # taken at 4,190) leads and is held until its visit at 4,307, and block 412 (4,310)
    # likewise until 4,327. Its next block, 414 at 4,330, is taken with the reference's
    # block 430, which replaces the ring entry of block 414 at that edge, so the lookup
    # misses behind the reference.
    def reference(n):
        return 10 * n if n < 400 else max(10 * n, 3900 + n)

    model = port(depth=16)
    traffic = Traffic([LaneSource(0, 0, SHORT, timing=reference),
                       LaneSource(10, 1, SHORT, delay=190)])
    run(model, traffic, 4400, {START: "start"})

    lane10 = [entry for entry in lookups_of(model, 10) if 4180 <= entry[0] <= 4340]
    assert lane10 == [
        (4180, 10, 143, "hit", 190),
        (4190, 10, 144, "lead", None),
    ] + [(4190 + 10 * block, 10, 144 + block, "held", None) for block in range(1, 12)] + [
        (4310, 10, 156, "lead", None),
        (4320, 10, 157, "held", None),
        (4330, 10, 158, "out_of_span", None),
        (4340, 10, 159, "out_of_span", None),
    ]
    assert [sample for sample in samples_of(model, 10) if sample[0] > 4200] == [(4307, -110), (4327, -2)]


@pytest.mark.parametrize("depth, delay, first_sample", [(32, 264, (3267, -263)), (16, 104, (3387, -103))])
def test_visit_sees_the_reference_block_of_t_minus_3(depth, delay, first_sample):
    # Lane 10's block 300 (index 44), taken at 3,001, leads and waits for the visit at
    # 3,267. With depth 32 the reference's block 300 comes at 3,264 and gives the hit.
    # With depth 16 its block 316 comes at 3,264 and replaces block 300's entry, so the
    # visit counts the block out of span and the next sample comes 120 cycles later.
    model = port(depth=depth)
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=delay), LaneSource(10, 1, SHORT, delay=1)])
    run(model, traffic, FIRST_VISIT + 200, {START: "start"})
    assert lookups_of(model, 10)[0] == (3001, 10, 44, "lead", None)
    assert samples_of(model, 10)[0] == first_sample
    assert model.read("OUT_OF_SPAN", lane=10) == (1 if depth == 16 else 0)


def test_visit_takes_blocks_of_t_minus_4_and_the_newer_one_waits():
    # lanes lock at 5,120, so the run starts at 6,000 and lane 10 is first visited at
    # 6,267. The reference's blocks from 310 on come one cycle later, so lane 10's
    # block 310 (taken at 6,263 or 6,264) has a skew one less than block 309.
    start = 6000
    first_visit = start + 257 + 10

    def reference(n):
        return 20 * n + (1 if n >= 310 else 0)

    for lag, first_sample, second_sample in ((63, 62, 62), (64, 64, 63)):
        model = port()
        traffic = Traffic([LaneSource(0, 0, SHORT, timing=reference),
                           LaneSource(10, 1, SHORT, delay=lag, period=20)])
        run(model, traffic, first_visit + 21, {start: "start"})
        assert 20 * 310 + lag - first_visit in (-4, -3)
        assert samples_of(model, 10) == [(first_visit, first_sample),
                                         (first_visit + 20, second_sample)]
        assert model.read("BASE", lane=10) == first_sample


# run start, reference loss and the marker wrap

def test_first_block_after_start_behind_the_reference_leaves_the_slot_free():
    # spacing 2,048: the lanes lock with block 2,048, and the reference's block with
    # index 1,000 is block 3,048, taken at 30,480
    model = port(spacing=2048)
    traffic = Traffic([LaneSource(0, 0, 2048, delay=0), LaneSource(10, 1, 2048, delay=100)])
    reference_block_1000 = 30480
    start = reference_block_1000 + 1
    run(model, traffic, start + 400, {start: "start"})

    lane10 = lookups_of(model, 10)
    assert lane10[0] == (start + 9, 10, 991, "behind", None)
    assert all(entry[3] == "behind" for entry in lane10[:10])
    assert lane10[10] == (start + 109, 10, 1001, "hit", 100)
    assert samples_of(model, 10)[0] == (start + 267, 100)
    assert model.read("OUT_OF_SPAN", lane=10) == 0


def test_blocks_of_the_clear_first_edge_are_neither_stored_nor_looked_up():
    # The reference's block taken at the clear's first edge (3,000) is not stored, so lane
    # 10's block of the same index, taken 10 cycles later, misses behind the reference.
    # Its next block hits the reference's block of 3,010.
    model, traffic = lagging_port(10)
    run(model, traffic, START + 100, {START: "start"})
    assert model.ring[44 % 32] is None
    assert model.ring[45 % 32] == (45, START + 10)
    assert lookups_of(model, 10)[:2] == [(START + 10, 10, 44, "behind", None),
                                         (START + 20, 10, 45, "hit", 10)]
    assert lookups_of(model, 0)[0] == (START + 10, 0, 45, "reference", 0)


def test_first_selection_takes_the_lock_state_before_the_clear():
    # Lane 0 locks with its block 256 at 2,560, the clear's first edge, so the selection
    # that takes the lock state before that edge finds no reference. The next one, from the
    # lock state after it, applies from 2,562: lane 10's block of 2,561 is not looked up,
    # and lane 11's of 2,562 misses the reference's block 256, which was not stored.
    model = port()
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=0),
                       LaneSource(10, 1, SHORT, delay=1),
                       LaneSource(11, 2, SHORT, delay=2)])
    run(model, traffic, 2563, {2560: "start"})
    assert model.read("PORT_STATUS") & 0x4 == 0
    run(model, traffic, 2564)
    assert model.read("PORT_STATUS") & 0x4
    run(model, traffic, 2600)
    assert lookups_of(model, 10)[0][0] == 2571
    assert lookups_of(model, 11)[0] == (2562, 11, 0, "behind", None)
    assert model.ring[0] is None
    assert model.ring[1] == (1, 2570)


@pytest.mark.parametrize("lead, outcome", [(127, "lead"), (128, "behind"), (129, "behind")])
def test_half_spacing_lead_with_a_reference_block_of_the_same_edge(lead, outcome):
    # Lane 10 is taken at the same edge as the reference, lead blocks ahead. That reference
    # block counts as the next one, so a lead of exactly half the spacing is behind.
    model = port(depth=16)
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=0),
                       LaneSource(10, 1, SHORT, delay=-10 * lead, first=lead)])
    start = 4000
    run(model, traffic, start + 200, {start: "start"})
    lane10 = lookups_of(model, 10)
    assert lane10[0][2] == (lane10[0][0] // 10 + lead) % SHORT
    if outcome == "lead":
        assert lane10[0][3] == "lead"
        assert {entry[3] for entry in lane10[1:]} == {"held"}
    else:
        assert {entry[3] for entry in lane10} == {"behind", "out_of_span"}
        assert model.read("OUT_OF_SPAN", lane=10) == 4


def test_visit_ignores_the_reference_block_that_loses_lock():
    # The reference (period 2) misses its markers from block 768 on, and its block 1,536,
    # taken at 3,072, is the fourth. Lane 18 leads by 19 cycles, so its block 1,536 is
    # held from 3,053 and its visit at 3,075 would find the reference's block of 3,072.
    # That block ends the lock and is not stored, so the visit takes no sample.
    model = port(depth=16)
    traffic = Traffic([LaneSource(0, 0, SHORT, delay=0, period=2, schedule=[(0, 0), (768, None)]),
                       LaneSource(18, 1, SHORT, delay=-19, period=2, first=10)])
    start = 1000
    run(model, traffic, 3200, {start: "start"})
    assert (3053, 18, 0, "lead", None) in lookups_of(model, 18)
    samples = samples_of(model, 18)
    assert samples[-1] == (3055, -19)
    assert all(skew == -19 for _, skew in samples)
    assert model.read("PORT_STATUS") & 0xC == 0x8


def reference_loss_traffic():
    return Traffic([
        LaneSource(3, 0, SHORT, delay=3, schedule=[(0, 0), (400, None), (1400, 7)]),
        LaneSource(12, 5, SHORT, delay=6, schedule=[(0, 5), (400, None), (1400, 5)]),
        LaneSource(9, 0, SHORT, delay=9, first=1400),
        LaneSource(15, 15, SHORT, delay=5),
    ])


def test_reference_loss_and_reselection():
    model = port()
    traffic = reference_loss_traffic()
    run(model, traffic, START + 1000, {START: "start"})
    assert model.read("PORT_STATUS") == 0x1 | 0x4 | (3 << 4)
    assert model.read("LAST", lane=15) == 2
    assert model.read("LAST", lane=12) == 3

    # block 1280 of virtual lane 3 is the fourth bad marker, taken at 12803
    run(model, traffic, 12803 + 3)
    assert model.read("PORT_STATUS") & 0xC == 0x4
    run(model, traffic, 12803 + 4)
    assert model.read("PORT_STATUS") == 0x1 | 0x8
    frozen = model.read("SAMPLES", lane=15)

    # virtual lane 9 locks with block 1792 at 17929
    run(model, traffic, 17929 + 3)
    assert model.read("SAMPLES", lane=15) == frozen
    assert model.read("LOCKED") & (1 << 15)
    assert not [entry for entry in model.lookup_log if 12803 < entry[0] < 17929]
    run(model, traffic, 17929 + 4)
    assert model.read("PORT_STATUS") == 0x1 | 0x4 | 0x8 | (9 << 4)
    run(model, traffic, 20000)
    assert signed(model.read("LAST", lane=15)) == -4
    assert signed(model.read("LAST", lane=3)) == -6
    assert signed(model.read("LAST", lane=12)) == -3
    assert model.read("SAMPLES", lane=15) > frozen


def test_run_start_before_any_lane_is_locked():
    model = port()
    traffic = reference_loss_traffic()
    run(model, traffic, 2563, {100: "start"})
    assert model.read("PORT_STATUS") == 0x1
    assert model.read("RUN_CYCLES") == 2563 - 357
    assert model.sample_log == []

    # virtual lane 3 locks with block 256 at 2563
    run(model, traffic, 2563 + 4)
    assert model.read("PORT_STATUS") == 0x1 | 0x4 | (3 << 4)
    run(model, traffic, 4000)
    assert model.read("LAST", lane=15) == 2
    assert model.read("SAMPLES", lane=15) > 0


@pytest.mark.parametrize("offset", [3, 2, 1, 0])
def test_blocks_before_the_clear_count_no_out_of_span_in_the_new_run(offset):
    # Lane 10 lags by 200 cycles, beyond the 16 entries, so each of its blocks counts out
    # of span. A start that ends the run at 4,260 + offset takes its block of 4,260 at
    # C - offset. That block belongs to the old run even when the stamper handles it after
    # the clear's first edge, and the new run's ring is not full for 160 cycles.
    model, traffic = lagging_port(200, depth=16)
    restart = 4260 + offset
    run(model, traffic, restart, {START: "start"})
    assert model.read("OUT_OF_SPAN", lane=10) > 0
    run(model, traffic, restart + 150, {restart: "start"})
    assert model.read("OUT_OF_SPAN", lane=10) == 0


@pytest.mark.parametrize("clear", [5120, 5121])
def test_lock_errors_and_bad_tags_of_the_edge_before_the_clear_stay_in_the_old_run(clear):
    # Lane 0's marker 512, with bad BIP3 and BIP7, and a bad tag on bus 1 are taken at
    # 5,120. They count in a run whose clear starts at that edge and not in one whose
    # clear starts an edge later.
    model = port()
    traffic = Traffic([LaneSource(0, 0, SHORT, bad_bip3=(512,), bad_bip7=(512,)),
                       LaneSource(13, 13, SHORT, tag=3, count=1, timing=lambda number: 5120)])
    run(model, traffic, clear + 10, {START: "start", clear: "start"})
    counted = 1 if clear == 5120 else 0
    assert model.read("BIP3_ERRORS", lane=0) == counted
    assert model.read("BIP7_ERRORS", lane=0) == counted
    assert model.read("BAD_TAGS") == counted << 16


@pytest.mark.parametrize("offset", [4, 3, 2, 1, 0])
def test_out_of_span_counts_blocks_up_to_three_edges_before_the_last_visit(offset):
    # A stop makes edge L the last visit, and OUT_OF_SPAN then counts only the blocks
    # taken at L-3 or earlier. Lane 10's block of 4,260, out of span like every block of
    # its 200-cycle lag, is taken at L - offset.
    model, traffic = lagging_port(200, depth=16)
    stop = 4260 + offset
    run(model, traffic, 4260, {START: "start"})
    counted = model.read("OUT_OF_SPAN", lane=10)
    run(model, traffic, stop + 100, {stop: "stop"})
    assert model.read("OUT_OF_SPAN", lane=10) == counted + (1 if offset >= 3 else 0)


@pytest.mark.parametrize("depth", [32, 64])
@pytest.mark.parametrize("spacing", [16384, 320])
def test_lag_across_the_marker_wrap(depth, spacing):
    model = PortModel(ref_depth=depth, trace=True)
    model.write("SPACING", spacing)
    assert model.read("SPACING") == spacing
    traffic = Traffic([LaneSource(0, 0, spacing, period=1),
                       LaneSource(10, 1, spacing, delay=20, period=1)])
    start = spacing + 100
    run(model, traffic, 3 * spacing + 100, {start: "start"})

    # the ring is empty at the start, so lane 10's first 20 blocks miss behind
    lane10 = lookups_of(model, 10)
    assert [entry[3] for entry in lane10[:20]] == ["behind"] * 20
    assert {entry[3] for entry in lane10[20:]} == {"hit"}
    wrapped = [entry for entry in lookups_of(model, 10) if entry[2] >= spacing - 20]
    assert len(wrapped) >= 40
    assert model.read("OUT_OF_SPAN", lane=10) == 0
    assert model.read("RUN_MIN", lane=10) == 20
    assert model.read("RUN_MAX", lane=10) == 20
    visits = model.read("RUN_CYCLES")
    assert model.read("SAMPLES", lane=10) == (visits - 10 + 19) // 20


def test_depth_and_spacing_rules():
    with pytest.raises(ValueError):
        PortModel(ref_depth=48)
    model = PortModel(ref_depth=16)
    for written, stored in ((300, 256), (320, 320), (100, 256), (20000, 16384), (16448, 16384)):
        model.write("SPACING", written)
        assert model.read("SPACING") == stored
    model.write("INTERVAL", 10)
    assert model.read("INTERVAL") == 32


# histogram

def histogram_port(skews, shift=0, **options):
    """Reference and lane 10 once per 1,000 cycles after a fast lock, so each block is one sample."""
    model = port(**options)
    model.write("BIN_SHIFT", shift)
    locked = 2 * SHORT + 1
    slow = 1000

    def reference(n):
        return n if n < locked else locked + (n - locked + 1) * slow

    def lane10(n):
        if n < locked:
            return n
        return reference(n) + skews[min(n - locked, len(skews) - 1)]

    traffic = Traffic([LaneSource(0, 0, SHORT, timing=reference),
                       LaneSource(10, 1, SHORT, timing=lane10, count=locked + len(skews))])
    start = locked + 10
    run(model, traffic, start + 300, {start: "start"})
    return model, traffic, reference(locked + len(skews)) + 1000


def test_histogram_base_bins_and_overflow():
    skews = [600, 600, 663, 664, 536, 535, 601]
    model, traffic, end = histogram_port(skews)
    run(model, traffic, end)
    assert [skew for _, skew in samples_of(model, 10)] == skews
    assert model.read("BASE", lane=10) == 600
    assert model.read("HIST", lane=10, index=64) == 2
    assert model.read("HIST", lane=10, index=127) == 1
    assert model.read("HIST", lane=10, index=0) == 1
    assert model.read("HIST", lane=10, index=65) == 1
    assert model.read("OVERFLOW", lane=10) == 2
    assert model.read("LANE_STATUS", lane=10) >> 16 == 1


def test_histogram_shift_is_arithmetic():
    skews = [600, 599, 855, 856, 344, 343, 603, 604]
    model, traffic, end = histogram_port(skews, shift=2)
    run(model, traffic, end)
    assert model.read("HIST", lane=10, index=64) == 2
    assert model.read("HIST", lane=10, index=63) == 1
    assert model.read("HIST", lane=10, index=127) == 1
    assert model.read("HIST", lane=10, index=0) == 1
    assert model.read("HIST", lane=10, index=65) == 1
    assert model.read("OVERFLOW", lane=10) == 2


def test_histogram_and_overflow_saturate():
    skews = [600, 600, 600, 700, 700]
    model, traffic, _ = histogram_port(skews)
    assert model.read("SAMPLES", lane=10) == 0
    model.write("HIST", 0xFFFFFFFE, lane=10, index=64)
    model.write_offset(0x1000 + 0x40 * 10 + 0x24, 0xFFFFFFFF)
    run(model, traffic, model.edge + 6000)
    assert model.read("SAMPLES", lane=10) == 5
    assert model.read_offset(0x4000 + 4 * (128 * 10 + 64)) == 0xFFFFFFFF
    assert model.read("OVERFLOW", lane=10) == 0xFFFFFFFF


def test_revised_rule_counts_overflow_in_the_edge_bins():
    skews = [600, 664, 535, 700]
    model, traffic, end = histogram_port(skews, revision="B")
    run(model, traffic, end)
    assert model.read("OVERFLOW", lane=10) == 3
    assert model.read("HIST", lane=10, index=127) == 2
    assert model.read("HIST", lane=10, index=0) == 1


# revision B of the overflow rule: bins 0 and 127

def next_sample(model, traffic, lane=10, commands=None):
    """Steps up to and including lane's next sample; returns its visit edge T."""
    count = len(samples_of(model, lane))
    while len(samples_of(model, lane)) == count:
        run(model, traffic, model.edge + 1, commands)
    return samples_of(model, lane)[-1][0]


def test_revision_is_a_setting():
    assert PortModel().revision == "A"
    with pytest.raises(ValueError):
        PortModel(revision="C")


def test_edge_bins_at_both_edges():
    # 664, 700 and 720 lie above the range and 535 and 500 below it; 663 and 536 are in it at its edges
    skews = [600, 664, 535, 663, 536, 700, 500, 720]
    for revision, low, high in (("A", 1, 1), ("B", 3, 4)):
        model, traffic, end = histogram_port(skews, revision=revision)
        run(model, traffic, end)
        assert [skew for _, skew in samples_of(model, 10)] == skews
        assert model.read("OVERFLOW", lane=10) == 5
        assert model.read("HIST", lane=10, index=0) == low
        assert model.read("HIST", lane=10, index=127) == high
        assert model.read("HIST", lane=10, index=64) == 1
        assert model.read("HIST", lane=10, index=1) == 0
        assert model.read("HIST", lane=10, index=126) == 0
        assert model.read("SAMPLES", lane=10) == 8


def test_edge_bins_after_the_shift():
    # with BIN_SHIFT 2, 855 and 344 are bins 127 and 0, and 856 and 343 leave the range
    skews = [600, 855, 856, 344, 343]
    model, traffic, end = histogram_port(skews, shift=2, revision="B")
    run(model, traffic, end)
    assert model.read("OVERFLOW", lane=10) == 2
    assert model.read("HIST", lane=10, index=127) == 2
    assert model.read("HIST", lane=10, index=0) == 2
    assert model.read("HIST", lane=10, index=64) == 1


def test_edge_bins_at_the_widest_difference():
    # a base of 32,767 and a sample of -32,768 differ by -65,535: outside the range at shift 0,
    # and bin 0 itself at shift 10, the smallest shift at which no sample can leave the range
    for shift, overflow in ((0, 1), (9, 1), (10, 0)):
        model = PortModel(revision="B")
        model.bin_shift = shift
        statistics = model.stats[3]
        model.take_sample(3, statistics, 32767)
        model.take_sample(3, statistics, -32768)
        model.idle(4)
        assert statistics.overflow == overflow
        assert statistics.histogram[0] == 1
        assert statistics.histogram[64] == 1


def test_edge_bins_and_overflow_saturate_apart():
    skews = [600, 500, 500, 500, 700, 700, 700]
    for revision in ("A", "B"):
        model, traffic, _ = histogram_port(skews, revision=revision)
        assert model.read("SAMPLES", lane=10) == 0
        model.write("HIST", 0xFFFFFFFE, lane=10, index=0)
        model.write("HIST", 5, lane=10, index=127)
        model.write("OVERFLOW", 0xFFFFFFFD, lane=10)
        run(model, traffic, model.edge + 8000)
        assert model.read("SAMPLES", lane=10) == 7
        assert model.read("OVERFLOW", lane=10) == 0xFFFFFFFF
        if revision == "B":
            # bin 0 stops at its largest value while bin 127 counts on past the full OVERFLOW
            assert model.read("HIST", lane=10, index=0) == 0xFFFFFFFF
            assert model.read("HIST", lane=10, index=127) == 8
        else:
            assert model.read("HIST", lane=10, index=0) == 0xFFFFFFFE
            assert model.read("HIST", lane=10, index=127) == 5


def test_edge_bin_read_during_its_increment():
    model, traffic, _ = histogram_port([600, 700, 700], revision="B")
    next_sample(model, traffic)
    visit = next_sample(model, traffic)
    seen = []
    while model.edge <= visit + 4:
        seen.append((model.edge - visit, model.read("HIST", lane=10, index=127)))
        run(model, traffic, model.edge + 1)
    assert seen == [(1, 0), (2, 0), (3, 0), (4, 1)]
    assert model.read("OVERFLOW", lane=10) == 1


def test_edge_bin_write_during_its_increment_is_lost():
    for offset in (1, 2, 3):
        model, traffic, _ = histogram_port([600, 500], revision="B")
        next_sample(model, traffic)
        model.write("HIST", 40, lane=10, index=0)
        visit = next_sample(model, traffic)
        run(model, traffic, visit + offset)
        model.write("HIST", 1000, lane=10, index=0)
        model.write("HIST", 2000, lane=10, index=1)
        run(model, traffic, visit + 10)
        assert model.read("HIST", lane=10, index=0) == 41
        assert model.read("HIST", lane=10, index=1) == 2000


def test_edge_bin_write_before_and_after_its_increment_is_kept():
    # the sample's visit edge, from a first pass over the same traffic
    model, traffic, _ = histogram_port([600, 700], revision="B")
    next_sample(model, traffic)
    visit = next_sample(model, traffic)

    model, traffic, _ = histogram_port([600, 700], revision="B")
    run(model, traffic, visit)
    model.write("HIST", 1000, lane=10, index=127)
    model.write("HIST", 2000, lane=10, index=126)
    run(model, traffic, visit + 4)
    assert model.read("HIST", lane=10, index=127) == 1001
    model.write("HIST", 3000, lane=10, index=127)
    run(model, traffic, visit + 40)
    assert model.read("HIST", lane=10, index=127) == 3000
    assert model.read("HIST", lane=10, index=126) == 2000


def test_run_start_drops_an_edge_increment_in_flight():
    model, traffic, end = histogram_port([600, 700, 700, 700], revision="B")
    next_sample(model, traffic)
    visit = next_sample(model, traffic)
    assert model.read("OVERFLOW", lane=10) == 1
    run(model, traffic, visit + 2, {visit + 1: "start"})
    assert model.read("OVERFLOW", lane=10) == 0
    run(model, traffic, end)
    # the new run's base is 700, so its samples count in bin 64 and never in an edge bin
    assert model.read("HIST", lane=10, index=127) == 0
    assert model.read("OVERFLOW", lane=10) == 0
    assert model.read("BASE", lane=10) == 700
    assert model.read("HIST", lane=10, index=64) == model.read("SAMPLES", lane=10) >= 1


@pytest.mark.parametrize("offset", [1, 2, 3])
def test_run_start_in_each_cycle_of_an_edge_increment_leaves_the_edge_bin_empty(offset):
    model, traffic, end = histogram_port([600, 500, 500, 500], revision="B")
    next_sample(model, traffic)
    visit = next_sample(model, traffic)
    run(model, traffic, visit + offset + 1, {visit + offset: "start"})
    assert model.read("HIST", lane=10, index=0) == 0
    assert model.read("OVERFLOW", lane=10) == 0
    run(model, traffic, end)
    assert model.read("BASE", lane=10) == 500
    assert model.read("HIST", lane=10, index=0) == 0
    assert model.read("OVERFLOW", lane=10) == 0


@pytest.mark.parametrize("offset", [1, 2, 3])
@pytest.mark.parametrize("edge, neighbour, skews", [(0, 1, [600, 500, 500]), (127, 126, [600, 700, 700])])
def test_full_edge_bin_keeps_a_write_of_the_other_bin_of_its_word(edge, neighbour, skews, offset):
    for revision in ("A", "B"):
        model, traffic, end = histogram_port(skews, revision=revision)
        next_sample(model, traffic)
        model.write("HIST", 0xFFFFFFFF, lane=10, index=edge)
        visit = next_sample(model, traffic)
        run(model, traffic, visit + offset)
        model.write("HIST", 1234, lane=10, index=neighbour)
        run(model, traffic, end)
        assert model.read("HIST", lane=10, index=edge) == 0xFFFFFFFF
        assert model.read("HIST", lane=10, index=neighbour) == 1234
        assert model.read("OVERFLOW", lane=10) == 2


def test_samples_count_every_sample_in_both_revisions():
    # five of the nine differences from the base of 600 leave the range
    skews = [600, 664, 535, 663, 536, 700, 500, 720, 601, 599]
    for revision in ("A", "B"):
        model, traffic, end = histogram_port(skews, revision=revision)
        run(model, traffic, end)
        binned = sum(model.read("HIST", lane=10, index=index) for index in range(128))
        overflow = model.read("OVERFLOW", lane=10)
        assert model.read("SAMPLES", lane=10) == len(skews)
        assert overflow == 5
        assert binned + (overflow if revision == "A" else 0) == len(skews)


def test_bin_shift_of_the_next_run_applies_at_its_start():
    model, traffic, end = histogram_port([600, 700, 800, 800, 800], revision="B")
    next_sample(model, traffic)
    next_sample(model, traffic)
    model.write("BIN_SHIFT", 2)
    next_sample(model, traffic)
    run(model, traffic, model.edge + 3)
    # the shift written during the run waits for the next start, so 800 is still above the range
    assert model.read("HIST", lane=10, index=127) == 2
    restart = model.edge
    run(model, traffic, end, {restart: "start"})
    # base 800 and shift 2 in the new run: every sample in bin 64
    assert model.read("BIN_SHIFT") == 2
    assert model.read("HIST", lane=10, index=127) == 0
    assert model.read("OVERFLOW", lane=10) == 0


# alarms and duplicates

def test_alarm_thresholds_are_strict_and_held_until_run_start():
    model, traffic = lagging_port(100)
    model.write("ALARM_HIGH", 100)
    model.write("ALARM_LOW", 0)
    run(model, traffic, FIRST_VISIT + 100, {START: "start"})
    assert model.read("ALARMS") == 0

    model.write("ALARM_HIGH", 99)
    run(model, traffic, FIRST_VISIT + 200)
    assert model.read("ALARMS") == 1 << 10
    model.write("ALARM_HIGH", 0x7FFF)
    run(model, traffic, FIRST_VISIT + 300)
    assert model.read("ALARMS") == 1 << 10

    restart = FIRST_VISIT + 300
    run(model, traffic, restart + 1, {restart: "start"})
    assert model.read("ALARMS") == 0
    model.write("ALARM_LOW", 1)
    run(model, traffic, restart + 300)
    assert model.read("ALARMS") == 1 << 0


def test_duplicate_pcs_lanes_and_lowest_lane_is_reference():
    model = port()
    traffic = Traffic([LaneSource(4, 2, SHORT, delay=4), LaneSource(13, 2, SHORT, delay=1),
                       LaneSource(6, 6, SHORT, delay=6)])
    model.write("REF_LANE", 2)
    run(model, traffic, START + 10, {START: "start"})
    assert model.read("DUPLICATES") == (1 << 4) | (1 << 13)
    assert model.read("PORT_STATUS") >> 4 == 4
    run(model, traffic, FIRST_VISIT + 40)
    assert signed(model.read("LAST", lane=13)) == -3


# runs, intervals and drift records

def test_run_timing_visit_order_and_stop():
    model, traffic = lagging_port(100)
    run(model, traffic, START, {})
    model.step(traffic.blocks_at(START), "start")
    assert model.read("PORT_STATUS") & 0x3 == 0x2
    run(model, traffic, START + 256)
    assert model.read("PORT_STATUS") & 0x3 == 0x2
    run(model, traffic, START + 257)
    assert model.read("PORT_STATUS") & 0x3 == 0x1
    assert model.read("RUN_CYCLES") == 0
    run(model, traffic, START + 258)
    assert model.read("RUN_CYCLES") == 1
    assert model.sample_log == [(START + 257, 0, 0)]

    stop = START + 257 + 30
    run(model, traffic, stop + 50, {stop: "stop"})
    assert model.read("RUN_CYCLES") == 31
    assert model.read("PORT_STATUS") & 0x3 == 0
    assert [lane for _, lane, _ in model.sample_log] == [0, 10, 0, 10]
    assert model.sample_log[-1][0] == stop


def test_interval_records():
    model, traffic = lagging_port(100)
    model.write("INTERVAL", 40)
    run(model, traffic, FIRST_VISIT + 60, {START: "start"})

    # tick after visit 39, so visits 40 to 59 close interval 0 of lanes 0 to 19
    assert model.read("INTERVAL_NUMBER") == 1
    assert model.read("DRIFT_POINTER") == 20
    lane10 = model.drift_record(10)
    assert lane10 >> 54 == 0
    assert (lane10 >> 49) & 0x1F == 10
    assert (lane10 >> 39) & 0x3FF == 2
    assert (lane10 >> 26) & 0x1FFF == 100
    assert (lane10 >> 13) & 0x1FFF == 100
    assert lane10 & 0x1FFF == 100
    assert model.drift_record(5) == 5 << 49
    assert model.read("INT_COUNT", lane=10) == 1
    assert model.read("DRIFT", index=21) == lane10 >> 32
    assert model.read_offset(0x8000 + 8 * 10) == lane10 & 0xFFFFFFFF


def test_drift_ring_wraps_and_restarts_at_run_start():
    model, traffic = lagging_port(100)
    model.write("INTERVAL", 40)
    run(model, traffic, FIRST_VISIT + 40 * 26 + 20, {START: "start"})
    assert model.read("INTERVAL_NUMBER") == 26
    assert model.read("DRIFT_POINTER") == (1 << 16) | 8
    # records 500 to 519 close interval 25 of lanes 0 to 19, so 512 to 519 (lanes
    # 12 to 19) overwrite entries 0 to 7, and entry 8 still holds interval 0 of lane 8
    assert model.drift_record(7) >> 49 == (25 << 5) | 19
    assert model.drift_record(0) >> 49 == (25 << 5) | 12
    assert model.drift_record(8) >> 49 == (0 << 5) | 8

    stop = model.edge
    run(model, traffic, stop + 100, {stop: "stop"})
    assert model.read("DRIFT_POINTER") == (1 << 16) | 8

    restart = model.edge
    run(model, traffic, restart + 1, {restart: "start"})
    assert model.read("DRIFT_POINTER") == 0
    assert model.drift_record(7) >> 49 == (25 << 5) | 19


def test_interval_is_counted_at_its_first_visit():
    # The tick comes at visit 39, the last of interval 0, and interval 1 begins with visit
    # 40, so a run that stops at the tick counts no interval that never began.
    model, traffic = lagging_port(100)
    model.write("INTERVAL", 40)
    tick = FIRST_VISIT + 39
    run(model, traffic, tick + 1, {START: "start"})
    assert model.read("INTERVAL_NUMBER") == 0
    run(model, traffic, tick + 2)
    assert model.read("INTERVAL_NUMBER") == 1
    assert model.drift_record(0) >> 49 == (0 << 5) | 0

    model, traffic = lagging_port(100)
    model.write("INTERVAL", 40)
    run(model, traffic, tick + 100, {START: "start", tick: "stop"})
    assert model.read("RUN_CYCLES") == 40
    assert model.read("INTERVAL_NUMBER") == 0
    assert model.read("DRIFT_POINTER") == 0


def test_start_that_ends_a_run_drops_the_record_of_the_visit_at_its_first_edge():
    # Visits 40 to 59 close interval 0 of lanes 0 to 19. A start at visit 50 replaces lane
    # 10's closing visit, so that record is never written, while lane 9's record of the
    # visit before stays at index 9 and the pointer returns to 0.
    model, traffic = lagging_port(100)
    model.write("INTERVAL", 40)
    restart = FIRST_VISIT + 50
    run(model, traffic, restart + 1, {START: "start", restart: "start"})
    assert model.read("DRIFT_POINTER") == 0
    assert model.drift_record(9) >> 49 == (0 << 5) | 9
    assert model.drift_record(10) == 0
    assert model.read("SAMPLES", lane=10) == 0

    # the new run's interval 0 closes with visits 40 to 59 from index 0 on
    run(model, traffic, restart + 257 + 50)
    assert model.read("DRIFT_POINTER") == 10
    assert model.drift_record(10) == 0


def find_record(model, lane, interval):
    for entry in range(512):
        record = model.drift_record(entry)
        if (record >> 49) & 0x1F == lane and record >> 54 == interval:
            return record
    return None


def test_drift_fields_saturate_to_13_bits():
    # blocks every 200 cycles, lane 10 lags by 5,000 and lane 11 leads by 4,995
    model = port()
    model.write("INTERVAL", 1000)
    traffic = Traffic([LaneSource(0, 0, SHORT, period=200, delay=5000),
                       LaneSource(10, 1, SHORT, period=200, delay=10000),
                       LaneSource(11, 2, SHORT, period=200, delay=5)])
    start = 61300
    run(model, traffic, 72500, {start: "start"})
    assert model.read("LAST", lane=10) == 5000
    assert signed(model.read("LAST", lane=11)) == -4995

    # lane 10's blocks taken at 66,600 to 67,400 are sampled in interval 5
    lane10 = find_record(model, 10, 5)
    assert (lane10 >> 39) & 0x3FF == 5
    assert (lane10 >> 26) & 0x1FFF == 0x0FFF
    assert (lane10 >> 13) & 0x1FFF == 0x0FFF
    assert lane10 & 0x1FFF == 0x0FFF

    # lane 11's first block after the start is resolved at 66,408, visit 4,851
    assert samples_of(model, 11)[0] == (66408, -4995)
    lane11 = find_record(model, 11, 4)
    assert (lane11 >> 39) & 0x3FF == 1
    assert (lane11 >> 26) & 0x1FFF == 0x1000
    assert (lane11 >> 13) & 0x1FFF == 0x1000
    assert lane11 & 0x1FFF == 0x1000


def test_reset_values_and_unlisted_addresses():
    model = PortModel()
    assert model.read_offset(0x0000) == 16384
    assert model.read_offset(0x000C) == 0x8000
    assert model.read_offset(0x0010) == 0x7FFF
    assert model.read_offset(0x0014) == 65536
    assert model.read_offset(0x1000 + 0x40 * 3 + 0x14) == 0x7FFF
    assert model.read_offset(0x1000 + 0x40 * 3 + 0x18) == 0xFFFF8000
    assert model.read_offset(0x1000 + 0x40 * 3 + 0x30) == 0x7FFF
    assert model.read_offset(0x1000 + 0x40 * 3 + 0x34) == 0xFFFF8000
    assert model.read_offset(0x1000 + 0x40 * 3 + 0x3C) == 0
    assert model.read_offset(0x0038) == 0
    assert model.read_offset(0x1000 + 0x40 * 20) == 0
    model.write_offset(0x0018, 0xFFFF)
    assert model.read_offset(0x0018) == 0
