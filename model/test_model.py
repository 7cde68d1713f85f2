import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import irc_model as model  # noqa: E402


def test_round():
    assert model.round_shift(5, 1) == 3
    assert model.round_shift(-5, 1) == -2
    assert model.round_shift(-6, 2) == -1
    assert model.round_shift(383, 8) == 1
    assert model.round_shift(-384, 8) == -1
    assert model.round_shift(-385, 8) == -2


def test_saturate():
    assert model.saturate(8388608, 24) == 8388607
    assert model.saturate(-8388609, 24) == -8388608
    assert model.saturate(-8388608, 24) == -8388608
    assert model.saturate(1 << 40, 32) == 2147483647


def test_projection():
    matrix = [[(1000, -300), (0, 0), (0, 0), (0, 0)],
              [(0, 0), (2047, 2047), (0, 0), (0, 0)],
              [(5, 5), (5, 5), (5, 5), (5, 5)],
              [(0, 0), (0, 0), (0, 0), (-2048, 0)]]
    x = [(1234, -567), (-65536, 65535), (1, 1), (65535, -65536)]
    y = model.project(matrix, x, 0b1011)
    assert y[0] == (4156, -3661)
    assert y[1] == ((2047 * -65536 - 2047 * 65535 + 128) // 256, (2047 * 65535 + 2047 * -65536 + 128) // 256)
    assert y[2] == (0, 0)
    assert y[3] == (-524280, 524288)


def test_whitening():
    factor = {'diagonal': [16384, 8192, 16384, 32767]}
    for entry in model.LOWER_ENTRIES:
        factor[entry] = (0, 0)
    factor[(1, 0)] = (16384, -8192)
    factor[(3, 2)] = (32767, 32767)
    y = [(1000, 0), (0, 2000), (8388607, -8388608), (8388607, -8388608)]
    z = model.whiten(factor, y)
    assert z[0] == (1000, 0)
    assert z[1] == (1000, 500)
    assert z[2] == (8388607, -8388608)
    assert z[3] == (8388607, -8388608)


def test_covariance():
    sums = [(300000, 400000), (-100000, 50000), (0, 0), (0, 0)]
    terms = model.covariance_terms(sums)
    assert terms[0] == 3814697
    assert terms[1] == (100000 ** 2 + 50000 ** 2 + 32768) // 65536
    assert terms[4] == -152588
    assert terms[5] == 839233
    assert terms[2:4] == [0, 0] and terms[6:] == [0] * 10


def test_factor_packing():
    factor = {'diagonal': [16384, -1, 2, -32768]}
    for index, entry in enumerate(model.LOWER_ENTRIES):
        factor[entry] = (index * 100 - 300, -index)
    beats = model.pack_factor(factor)
    assert beats[0] & 0xFFFF == 16384
    assert (beats[1] >> 0) & 0xFFFF == model.to_unsigned(-300, 16)
    assert model.unpack_factor(beats) == factor


def ring_run(bytes_in):
    core = model.CoreNode('ring_test')
    ring = model.RingStage(core)
    outputs = {}
    for ring_cycle in range(200):
        rst_n = 0 if ring_cycle < 3 else 1
        out = ring.step(ring_cycle, rst_n, bytes_in.get(ring_cycle))
        if out is not None:
            outputs[ring_cycle] = out
    return outputs, ring


def test_ring_rewrite():
    traffic = {}
    for index, byte in enumerate(model.ring_packet(2, 1, model.REG_FRAME, 0x00123456)):
        traffic[20 + index] = byte
    for index, byte in enumerate(model.ring_packet(0, 1, model.REG_RS_MASK, 0x2A5)):
        traffic[30 + index] = byte
    for index, byte in enumerate(model.ring_packet(0, 2, model.REG_RS_MASK, 0xFFFFFFFF)):
        traffic[40 + index] = byte
    for index, byte in enumerate(model.ring_packet(3, 2, model.REG_RS_MASK, 0x77, done=True)):
        traffic[50 + index] = byte
    outputs, ring = ring_run(traffic)
    assert [outputs[22 + index] for index in range(7)] == [0x01, 0x01, 0x01, 0x56, 0x34, 0x12, 0x00]
    assert outputs[32] == 0x80
    assert [outputs[42 + index] for index in range(7)] == [0x80, 0x02, 0x02, 0xA5, 0x02, 0x00, 0x00]
    assert [outputs[52 + index] for index in range(7)] == [0x83, 0x02, 0x02, 0x77, 0, 0, 0]
    assert ring.shadows[model.REG_FRAME] == 0
    assert len(outputs) == 28



def stored_symbols(prbs, symbols, rs_mask, reconstructions=()):
    # Node at position 1 with no active layer, so no PRJ word or factor is needed
    node = model.CoreNode('store_test')
    node.apply(0, 1, model.encode_frame(prbs, 1, symbols, 0x0, 1), rs_mask, 7)
    node.step(1, 1, None, None, None, None, 1)
    node.step(2, 1, None, None, None, model.frame_header(model.FRAME_SLOT, 7), 1)
    node.step(3, 1, None, None, None, model.frame_header(model.FRAME_RSMARK, 7), 1)
    start = 2 + model.SLOT_LEAD - model.HOP_DELAY
    elements = 12 * prbs * symbols
    rec_cycles = {start + model.FOLD * index + model.FOLD // 2 for index in reconstructions}
    for cycle in range(4, start + model.FOLD * (max(reconstructions, default=elements) + 2)):
        ant = 1 if cycle >= start and (cycle - start) % model.FOLD == 0 and cycle < start + model.FOLD * elements \
            else None
        rec = 2 if cycle in rec_cycles else None
        node.step(cycle, 1, ant, rec, None, None, 1)
    return node


def test_descriptor_fifo_full():
    node = stored_symbols(1, 6, 0b111111)
    assert [d['key'][1] for d in node.descriptors] == [0, 1, 2, 3]
    assert node.write_count == 48
    assert node.flags == 1 << model.FLAG_OVERFLOW


def test_smp_full_shifts_indices():
    elements = 12 * 22
    node = stored_symbols(22, 1, 0b1, reconstructions=range(model.SMP_DEPTH + 2, model.SMP_DEPTH + 2 + elements))
    assert node.write_count == elements - 3
    assert node.flags == (1 << model.FLAG_OVERFLOW) | (1 << model.FLAG_DISCARD)
    assert node.counters['discard'] == 3
    tags = [detail for cycle, kind, detail in node.event_log if kind == 'element']
    assert len(tags) == elements - 3
    assert tags[-1]['subband'] == 21 and not tags[-1]['sb_last']

if __name__ == '__main__':
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith('test_') and callable(function):
            try:
                function()
                print('pass ' + name)
            except AssertionError as error:
                failures += 1
                print('FAIL %s %s' % (name, error))
    sys.exit(1 if failures else 0)
