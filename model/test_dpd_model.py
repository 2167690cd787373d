import filecmp
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model                                   # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ["workload", "swaps", "slice_enable", "symbols", "dac_fast", "dac_slow", "capture", "ahb",
        "resets", "reset_random", "extremes", "meet"]


def assert_same(model_value, hand_value):
    assert model_value == hand_value, "model %r, by hand %r" % (model_value, hand_value)


# FORMULAS

def test_rounding_and_saturation():
    assert_same([model.rnd(5, 1), model.rnd(-5, 1), model.rnd(6, 2), model.rnd(-6, 2), model.rnd(-2, 2)],
                [3, -2, 2, -1, 0])
    assert_same([model.sat(40000, 16), model.sat(-40000, 16), model.sat(2047, 12), model.sat(2048, 12)],
                [32767, -32768, 2047, 2047])


def test_beamformer():
    x = [(100, -200), (2047, 2047)] + [(0, 0)] * 6
    w = [(3, 5), (511, 511)] + [(0, 0)] * 6
    # (1300 + 0, -100 + 2092034) before rounding by 8 bits
    assert_same(model.beamform(x, w), (5, 8172))
    assert_same(model.beamform([(-2048, 0)] * 8, [(-512, 0)] * 8), (32767, 0))


def test_envelope():
    assert_same(model.envelope((3000, 4000)), 625)
    assert_same(model.envelope((32767, -32768)), 5792)
    assert_same(model.envelope((7, 7)), 1)


def test_basis():
    assert_same(model.basis((4096, 0)), ((4096, 0), (16384, 0), (32767, 0)))
    assert_same(model.basis((2048, -1024)), ((2048, -1024), (2560, -1280), (3200, -1600)))


def test_corrector():
    coefficients = [(0, 0)] * model.SET_ENTRIES
    coefficients[0] = (16384, 0)              # a[1,0] = 1
    coefficients[3] = (8192, 0)               # a[1,1] = 0.5
    coefficients[9] = (0, 16384)              # c[0] = j
    history = [model.basis((2048, 0)), model.basis((1000, 500)), model.ZERO_BASIS]
    # 33554432 + 8192000 and 4096000 + 2048 * 256 * 64 before rounding by 14 bits
    assert_same(model.correct(history, coefficients, [256, 0, 0], taps=3), (2548, 2298))
    assert_same(model.correct(history, coefficients, [0, 256, 256], taps=3), (2548, 250))


def test_precoder_and_summer():
    column = [(256, 0), (0, -256), (128, 128)] + [(0, 0)] * 5
    assert_same(model.precode((2548, 2298), column)[:4], [(2548, 2298), (2298, -2548), (125, 2423), (0, 0)])
    contributions = [[(2048, 0), (1, -1)] + [(0, 0)] * 6, [(2048, 0), (1, 0)] + [(0, 0)] * 6,
                     [(2048, 0), (0, 0)] + [(0, 0)] * 6, [(2048, 0), (0, 0)] + [(0, 0)] * 6]
    assert_same(model.combine(contributions)[:2], [(2047, 0), (1, 0)])


def test_memory_layout():
    entries = [(0, 0)] * model.SET_ENTRIES
    entries[0] = (1, 2)
    entries[3] = (-1, 0)
    words = model.config_words(entries)
    assert_same(words[:2], [0xF000000000000801, 0x3F])
    assert_same(model.parse_config(words)[0][:4], [(1, 2), (0, 0), (0, 0), (-1, 0)])
    coefficients = [(0, 0)] * model.SET_ENTRIES
    coefficients[5] = (-2, 3)
    assert_same(model.lanes(model.coef_words(coefficients)[1], 4), [0, 0x0003FFFE, 0, 0])


# TILE

def single_beam_tile():
    """Slice 0 passes chain 0 to every output chain: out[c] = rnd(x[0], 2)."""
    tile = model.Tile()
    config = [(256, 0)] + [(0, 0)] * 7 + [(256, 0)] * 8
    coefficients = [(16384, 0)] + [(0, 0)] * 15
    for word, value in enumerate(model.config_words(config)):
        for lane, data in enumerate(model.lanes(value, 2)):
            assert tile.access(10, True, model.CONFIG_BASE + 8 * word + 4 * lane, data)[0] == "OKAY"
    for word, value in enumerate(model.coef_words(coefficients)):
        for lane, data in enumerate(model.lanes(value, 4)):
            assert tile.access(10, True, model.COEF_BASE + 16 * word + 4 * lane, data)[0] == "OKAY"
    tile.access(10, True, model.REG_SLICE_ENABLE, 1)
    return tile


def drive(tile, start, samples):
    """Drives samples with chain 0 at (4n + 1, -3n) and ch_sync at start; returns output chain 0."""
    outputs = []
    time = start
    for n in range(samples):
        x = [(4 * n + 1, -3 * n)] + [(0, 0)] * 7
        for phase in range(4):
            result = tile.clock(time, time == start, model.chain_data(x, phase))
            time += 1
            if result:
                outputs.append(result[1][0])
    return outputs, time


def test_tile_swaps_at_boundary():
    tile = single_beam_tile()
    outputs, time = drive(tile, 100, 16)
    tile.access(time - 10, True, model.REG_COMMAND, model.COMMAND_LOAD)
    later, _ = drive(tile, time + 100, 4)
    assert_same(outputs, [(0, 0)] * 16)
    assert_same(later, [(model.rnd(4 * n + 1, 2), model.rnd(-3 * n, 2)) for n in range(4)])
    assert_same(tile.access(time + 200, False, model.REG_SWAP_COUNT)[1], 1)


def test_write_after_load_keeps_old_word():
    tile = single_beam_tile()
    _, time = drive(tile, 100, 16)
    tile.access(time - 10, True, model.REG_COMMAND, model.COMMAND_LOAD)
    halved = model.config_words([(128, 0)] + [(0, 0)] * 7 + [(256, 0)] * 8)[0]
    for lane, data in enumerate(model.lanes(halved, 2)):
        tile.access(time - 10, True, model.CONFIG_BASE + 4 * lane, data)
    kept, time = drive(tile, time + 100, 16)
    tile.access(time - 10, True, model.REG_COMMAND, model.COMMAND_LOAD)
    taken, _ = drive(tile, time + 100, 4)
    assert_same(kept[:4], [(model.rnd(4 * n + 1, 2), model.rnd(-3 * n, 2)) for n in range(4)])
    assert_same(taken, [(model.rnd(model.rnd(128 * (4 * n + 1), 8), 2), model.rnd(model.rnd(-384 * n, 8), 2))
                        for n in range(4)])


def test_gates_after_reset():
    gates = 0xF << model.STATUS_GATE_SHIFT
    assert_same([model.Tile.gates_after_reset(count) for count in (0, 47, 48, 60)], [gates, gates, 0, 0])


def test_swap_at_first_sample_is_refused():
    tile = single_beam_tile()
    tile.access(20, True, model.REG_COMMAND, model.COMMAND_LOAD)
    with pytest.raises(model.ScenarioError):
        drive(tile, 100, 1)


def test_misplaced_sync_drops_group():
    tile = single_beam_tile()
    _, time = drive(tile, 100, 16)
    tile.access(time, True, model.REG_COMMAND, model.COMMAND_LOAD)
    time += 100
    x = [[(4 * n + 1, 0)] + [(0, 0)] * 7 for n in range(4)]
    stream = [(int(phase == 0), x[0], phase) for phase in range(4)]
    stream += [(0, x[1], 0), (0, x[1], 1)]
    stream += [(int(phase == 0), x[2], phase) for phase in range(4)]
    stream += [(0, x[3], phase) for phase in range(4)]
    outputs = []
    for sync, chains, phase in stream:
        result = tile.clock(time, sync, model.chain_data(chains, phase))
        time += 1
        if result:
            outputs.append(result[1][0][0])
    assert_same(outputs, [model.rnd(1, 2), model.rnd(9, 2), model.rnd(13, 2)])
    assert_same(tile.access(time + 20, False, model.REG_FLAGS)[1], model.FLAG_SYNC_MISPLACED)


def test_dropped_swap_group_moves_the_swap():
    tile = single_beam_tile()
    _, time = drive(tile, 100, 16)
    tile.access(time, True, model.REG_COMMAND, model.COMMAND_LOAD)
    time += 100
    x = [[(4 * n + 1, 0)] + [(0, 0)] * 7 for n in range(3)]
    stream = [(1, x[0], 0), (0, x[0], 1)]
    stream += [(int(phase == 0), x[1], phase) for phase in range(4)]
    stream += [(0, x[2], phase) for phase in range(4)]
    outputs = []
    for sync, chains, phase in stream:
        result = tile.clock(time, sync, model.chain_data(chains, phase))
        time += 1
        if result:
            outputs.append(result[1][0][0])
    assert_same(outputs, [model.rnd(5, 2), model.rnd(9, 2)])
    assert_same(tile.access(time + 20, False, model.REG_SWAP_COUNT)[1], 1)
    assert_same(tile.access(time + 20, False, model.REG_FLAGS)[1], model.FLAG_SYNC_MISPLACED)


def write_set(tile, index, config, coefficients):
    base = model.CONFIG_BASE + 0x800 * index
    for word, value in enumerate(model.config_words(config)):
        for lane, data in enumerate(model.lanes(value, 2)):
            tile.access(10, True, base + 8 * word + 4 * lane, data)
    base = model.COEF_BASE + 0x1000 * index
    for word, value in enumerate(model.coef_words(coefficients)):
        for lane, data in enumerate(model.lanes(value, 4)):
            tile.access(10, True, base + 16 * word + 4 * lane, data)


def symbol(tile, start, samples, x):
    outputs = []
    for cycle in range(4 * samples):
        result = tile.clock(start + cycle, cycle == 0, model.chain_data(x, cycle % 4))
        if result:
            outputs.append(result[1][0])
    return outputs


def test_coupling_follows_peer_liveness():
    tile = model.Tile()
    identity = [(16384, 0)] + [(0, 0)] * 15
    coupled = list(identity)
    coupled[3 * model.TAPS] = (16384, 0)      # c[0] = 1 for beam 1
    write_set(tile, 0, [(256, 0)] + [(0, 0)] * 7 + [(256, 0)] + [(0, 0)] * 7, coupled)
    write_set(tile, 1, [(0, 0), (256, 0)] + [(0, 0)] * 14, identity)
    tile.access(10, True, model.REG_SLICE_ENABLE, 3)
    x = [(1000, 0), (800, 600)] + [(0, 0)] * 6
    symbol(tile, 100, 16, x)
    tile.access(200, True, model.REG_COMMAND, model.COMMAND_LOAD)
    live = symbol(tile, 300, 16, x)
    tile.access(400, True, model.REG_SLICE_ENABLE, 1)
    alone = symbol(tile, 500, 16, x)
    # e of beam 1 is 1000 / 8; z = rnd(16384 * 1000 + 1000 * 125 * 64, 14) = 1488
    assert_same(live[-1], (model.rnd(1488, 2), 0))
    assert_same(alone[-1], (model.rnd(1000, 2), 0))


def test_check_catches_wrong_rounding():
    # Truncation instead of round half up gives 8171 for the beamformer case above
    x = [(100, -200), (2047, 2047)] + [(0, 0)] * 6
    w = [(3, 5), (511, 511)] + [(0, 0)] * 6
    truncated = (1300 >> 8, 2091934 >> 8)
    with pytest.raises(AssertionError):
        assert_same(model.beamform(x, w), truncated)


# VECTORS

def test_run_folders_are_current(tmp_path):
    generator = os.path.join(CASES, "generate.py")
    subprocess.run([sys.executable, generator, "--out", str(tmp_path)], check=True, capture_output=True)
    for run in RUNS:
        for name in ("stim.hex", "ops.txt", "expect.hex", "run.txt"):
            committed = os.path.join(CASES, run, name)
            assert os.path.exists(committed), "%s is missing" % committed
            assert filecmp.cmp(committed, os.path.join(tmp_path, run, name), shallow=False), \
                "%s differs from what the generator writes" % committed
