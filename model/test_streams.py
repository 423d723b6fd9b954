# Stream format tests

import numpy as np

import streams


def test_descriptor_fields():
    print("streams: descriptor {DESC_HI, DESC_LO}")
    desc = streams.make_descriptor(192, True, 0x1234, [3, 2, 1, 0, 0, 1, 2, 3])
    assert desc & 0xFF == 192
    assert (desc >> 8) & 1 == 1
    assert (desc >> 16) & 0xFFFF == 0x1234
    assert desc >> 32 == 0b11_10_01_00_00_01_10_11
    assert streams.parse_descriptor(desc)["mods"] == [3, 2, 1, 0, 0, 1, 2, 3]


def test_tone_beat_layout():
    print("streams: tone beat, layer k at bit 32k")
    values = np.zeros((8, 2), dtype=np.int64)
    values[5] = [-2, 7]
    word = streams.pack_layers(values)
    assert (word >> 160) & 0xFFFF == 0xFFFE
    assert (word >> 176) & 0xFFFF == 7
    assert (streams.unpack_layers(word) == values).all()


def test_gram_field_63_position():
    print("streams: Gram field 63 in beat 3 at bits 191:180")
    fields = np.zeros(64, dtype=np.int64)
    fields[63] = -2047
    beats = streams.pack_gram(fields)
    assert beats[:3] == [0, 0, 0]
    assert beats[3] == 0x801 << 180
    assert (streams.unpack_gram(beats) == fields).all()


def test_llr_beat_layout():
    print("streams: LLR beats, two layers a beat, unused slots zero")
    llrs = np.zeros((1, 8, 8), dtype=np.int64)
    llrs[0, 3, :] = [1, 2, 3, 4, 5, 6, 7, 8]
    llrs[0, 6, :] = -1
    beats = streams.pack_llr(llrs, [0, 0, 0, 1, 0, 0, 0, 0])
    assert len(beats) == 4
    assert beats[1] == (0x04030201 << 64)
    assert beats[3] == 0xFFFF
    back = streams.unpack_llr(beats)
    assert list(back[0, 3]) == [1, 2, 3, 4, 0, 0, 0, 0]


def test_hex_round_trip(tmp_path):
    print("streams: hex file, one beat a line")
    path = tmp_path / "beats.hex"
    streams.write_hex(path, [0, (1 << 255) | 5], 64)
    text = path.read_text().splitlines()
    assert text[1] == "8" + "0" * 62 + "5"
    assert streams.read_hex(path) == [0, (1 << 255) | 5]
