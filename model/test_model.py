"""Reference model self-test"""

import math

import numpy as np

import citrine_model as model


def test_crc32_bytes_check_value():
    assert model.crc32_bytes(b"123456789") == 0x0376E6E7


def bitwise_crc32(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = bit ^ (crc >> 31)
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc


def test_crc32_words_match_bitwise_reference():
    rng = np.random.default_rng(5)
    for _ in range(20):
        words = [int(w) for w in rng.integers(0, 1 << 32, size=int(rng.integers(1, 9)))]
        bits = [b for word in words for b in model.int_to_bits(word, 32)]
        assert model.crc32_words(words) == bitwise_crc32(bits)


def test_crc32_words_match_bytes():
    words = [0xA5010002, 0x00000007, 0x00000123]
    data = b"".join(word.to_bytes(4, "big") for word in words)
    assert model.crc32_words(words) == model.crc32_bytes(data)


def polynomial_remainder(value, length):
    # Long division by the Mode S generator, written out independently
    generator = 0x1FFF409
    for shift in range(length - 1, 23, -1):
        if value >> shift & 1:
            value ^= generator << (shift - 24)
    return value


def test_df17_parity_and_syndrome():
    # Published DF17 identification message, ICAO address 4840D6
    body = 0x8D4840D6202CC371C32CE0
    parity = polynomial_remainder(body << 24, 112)
    assert parity == 0x576098
    message = (body << 24) | parity
    bits = model.int_to_bits(message, 112)
    assert model.modes_syndrome(bits) == 0
    bits[40] ^= 1
    assert model.modes_syndrome(bits) != 0


def test_address_overlay_syndrome_is_address():
    value, bits = model.build_modes(4, [0] * 14 + model.int_to_bits(model.ac_field(200), 13),
                                    0xABCDEF, True)
    assert model.modes_syndrome(bits) == 0xABCDEF
    reply = model.modes_reply({"data": value << 56, "syndrome": 0xABCDEF})
    assert reply == {"address": 0xABCDEF, "alt_valid": True, "altitude": 200}


def test_cordic_against_float():
    rng = np.random.default_rng(1)
    i_values = rng.integers(-512, 512, 2000)
    q_values = rng.integers(-512, 512, 2000)
    magnitude, phase = model.cordic(i_values, q_values)
    gain = np.prod([math.sqrt(1 + 4.0 ** -n) for n in range(10)])
    expected = np.hypot(i_values, q_values) * gain
    assert np.all(np.abs(magnitude - expected) <= 8)
    angle = (np.arctan2(q_values, i_values) / (2 * math.pi) * 1024) % 1024
    error = (phase - angle + 512) % 1024 - 512
    big = np.hypot(i_values, q_values) > 40
    assert np.all(np.abs(error[big]) <= 4)


def test_cordic_hand_values():
    magnitude, phase = model.cordic([100, 0, -100, 0], [0, 100, 0, -100])
    assert list(phase) == [0, 256, 512, 768]
    # truncated shifts leave the gain a little above 1.6468
    assert list(magnitude) == [168, 167, 168, 168]


def test_bearing_cordic():
    assert model.bearing_cordic(0, 0) == 0
    assert model.bearing_cordic(0, 1000) == 0
    assert model.bearing_cordic(1000, 0) == 32
    assert model.bearing_cordic(0, -1000) == 64
    assert model.bearing_cordic(-1000, 0) == 96
    for degrees in range(0, 360, 7):
        ew = round(3000 * math.sin(math.radians(degrees)))
        ns = round(3000 * math.cos(math.radians(degrees)))
        got = model.bearing_cordic(ew, ns)
        diff = (got - degrees * 128 / 360 + 64) % 128 - 64
        assert abs(diff) <= 1


def test_gillham_is_a_bijection():
    seen = {}
    for code in range(4096):
        if code & 1:
            continue
        altitude = model.gillham_to_altitude(code)
        if altitude is not None:
            assert altitude not in seen
            seen[altitude] = code
    assert min(seen) == -12 and max(seen) == 1267
    assert len(seen) == 1280


def test_gillham_hand_values():
    # 100 ft steps in the C subcode: 1000 ft and 1100 ft
    assert model.gillham_to_altitude(model.altitude_to_gillham(10)) == 10
    code = model.slots_from_code(model.altitude_to_gillham(-12))
    assert code["C1"] + code["C2"] + code["C4"] >= 1


def test_pulse_and_bearing_from_samples():
    config = model.FrontEndConfig(window_len=600, amp_threshold=600, modes_threshold=600)
    pulses = [model.Pulse(100, 10, 200, 45.0, 0.3)]
    entries, messages, _, _ = model.front_end_window(pulses, config)
    assert len(entries) == 1 and not messages
    entry = entries[0]
    assert entry["time"] == 100 and entry["width"] == 10
    assert abs(entry["bearing"] - 16) <= 1
    assert entry["amplitude"] == (4 * 329) >> 7 or abs(entry["amplitude"] - 10) <= 1


def test_modes_round_trip():
    config = model.FrontEndConfig(window_len=4000, amp_threshold=600, modes_threshold=600)
    body = 0x8D4840D6202CC371C32CE0
    message = (body << 24) | 0x576098
    bits = model.int_to_bits(message, 112)
    pulses = model_pulses_modes(200, bits)
    entries, messages, _, _ = model.front_end_window(pulses, config)
    assert len(messages) == 1
    assert messages[0]["data"] == message and messages[0]["syndrome"] == 0
    # t0 must be a leading edge, so the preamble's first pulse gives the bearing
    assert messages[0]["time"] == 200 and messages[0]["bearing"] is not None


def model_pulses_modes(t0, bits):
    pulses = [model.Pulse(t0 + s, 12, 200, 100.0, 0.1) for s in (0, 24, 84, 108)]
    for n, bit in enumerate(bits):
        pulses.append(model.Pulse(t0 + 192 + 24 * n + (0 if bit else 12), 12, 200, 100.0, 0.1))
    return pulses


def test_modec_frame_and_code():
    config = model.FrontEndConfig(window_len=2000, amp_threshold=600, modes_threshold=4000)
    code = model.altitude_to_gillham(50)
    slots = model.slots_from_code(code)
    pulses = [model.Pulse(300, 10, 200, 10.0, 0.0), model.Pulse(787, 10, 200, 10.0, 0.0)]
    for k, name in enumerate(model.SLOT_NAMES):
        if name != "X" and slots[name]:
            pulses.append(model.Pulse(300 + model.SLOT_OFFSETS[k], 10, 200, 10.0, 0.0))
    entries, _, _, _ = model.front_end_window(pulses, config)
    replies = model.modec_replies(entries, config.window_len)
    assert len(replies) == 1
    assert replies[0]["code"] == code and replies[0]["altitude"] == 200
    assert replies[0]["garble_mask"] == 0 and not replies[0]["phantom"]


def test_alpha_beta_filter_hand_values():
    tracker = model.Tracker()
    reply = {"kind": 0, "range": 1000, "alt_valid": True, "altitude": 100,
             "bearing_valid": True, "bearing": 5, "address": 0}
    assert tracker.file_reply(reply) == ("new", 0)
    tracker.scan_end()
    # measured 990: e = 15840 - 16000 = -160, r = 16000 - 80, v = -40
    assert tracker.file_reply(dict(reply, range=990)) == ("update", 0)
    track = tracker.tracks[0]
    assert track.r == 15920 and track.v == -40
    _, snapshots = tracker.scan_end()
    assert snapshots[0]["confirmed"] and track.r_pred == 15880


def test_threat_tables():
    # closing at 2 ticks per scan from 100 ticks: tau 50 scans, no TA at level 3
    assert not model.threat_test(100, -32, 0, 0, True, 25, 98, 34)
    assert model.threat_test(97, -32, 0, 0, True, 25, 98, 34)
    assert model.threat_test(400, -320, 10, 0, True, 25, 98, 34)
    assert not model.threat_test(400, -320, 100, 0, True, 25, 98, 34)
    assert model.threat_test(400, -320, 100, -80, True, 25, 98, 34)


def test_level_7_rows_by_own_altitude():
    row_7 = ((48, 385, 34), (35, 326, 28))
    assert model.threat_rows(7, 1680) == row_7
    assert model.threat_rows(7, 0) == row_7
    assert model.threat_rows(7, -38) == row_7
    assert model.threat_rows(7, -32768) == row_7
    assert model.threat_rows(7, 1681) == ((48, 385, 48), (35, 326, 32))
    assert model.threat_rows(7, 32767) == ((48, 385, 48), (35, 326, 32))
    assert model.threat_rows(6, 2000) == ((45, 296, 34), (30, 237, 24))
    assert model.threat_rows(2, 2000) == ((20, 89, 34), None)
    assert model.threat_rows(1, 2000) == (None, None)


def level_after_one_scan(sensitivity, own_altitude, range_ticks, altitude):
    tracker = model.Tracker(limits=(3, 1), sensitivity=sensitivity, own_altitude=own_altitude)
    tracker.file_reply({"kind": 0, "range": range_ticks, "alt_valid": True, "altitude": altitude,
                        "bearing_valid": True, "bearing": 20, "address": 0})
    _, snapshots = tracker.scan_end()
    return snapshots[0]["level"]


def test_level_7_thresholds_follow_own_altitude():
    # 1,000 ft above, inside DMOD_TA but beyond DMOD_RA
    assert level_after_one_scan(7, 1680, 350, 1720) == 0
    assert level_after_one_scan(7, 1681, 350, 1721) == 1
    # 750 ft above, inside DMOD_RA
    assert level_after_one_scan(7, 1680, 200, 1710) == 1
    assert level_after_one_scan(7, 1681, 200, 1711) == 2
    assert level_after_one_scan(7, -38, 200, -8) == 1
    # edges of row 7+
    assert level_after_one_scan(7, 1681, 350, 1729) == 1
    assert level_after_one_scan(7, 1681, 350, 1730) == 0
    assert level_after_one_scan(7, 1681, 200, 1713) == 2
    assert level_after_one_scan(7, 1681, 200, 1648) == 1
    # level 6 keeps its row at any altitude
    assert level_after_one_scan(6, 2000, 200, 2032) == 1
    assert level_after_one_scan(6, 2000, 200, 2040) == 0


def test_own_altitude_change_applies_at_next_pass():
    tracker = model.Tracker(limits=(3, 1), sensitivity=7, own_altitude=1680)
    reply = {"kind": 0, "range": 200, "alt_valid": True, "altitude": 1712,
             "bearing_valid": True, "bearing": 20, "address": 0}
    tracker.file_reply(reply)
    advisories, _ = tracker.scan_end()
    assert [(a["level"], a["rel_altitude"]) for a in advisories] == [(1, 32)]
    tracker.own_altitude = 1681
    tracker.file_reply(reply)
    advisories, _ = tracker.scan_end()
    assert [(a["level"], a["rel_altitude"]) for a in advisories] == [(2, 31)]
    tracker.own_altitude = 1680
    tracker.file_reply(reply)
    advisories, _ = tracker.scan_end()
    assert [(a["level"], a["rel_altitude"]) for a in advisories] == [(1, 32)]


def test_own_altitude_write_inside_a_pass():
    tracker = model.Tracker(limits=(3, 1), sensitivity=7, own_altitude=1680)
    replies = [{"kind": 0, "range": 100 + 20 * n, "alt_valid": True, "altitude": 1712,
                "bearing_valid": True, "bearing": 30 * n, "address": 0} for n in range(4)]
    for reply in replies:
        tracker.file_reply(reply)

    # tracks 2 and 3 see 1,681 and take row 7+
    advisories, _ = tracker.scan_end((2, 1681))
    assert [(a["id"], a["level"], a["rel_altitude"]) for a in advisories] == \
        [(0, 1, 32), (1, 1, 32), (2, 2, 31), (3, 2, 31)]
    assert tracker.own_altitude == 1681

    # the next pass brings tracks 0 and 1 to RA
    for reply in replies:
        tracker.file_reply(reply)
    advisories, _ = tracker.scan_end()
    assert [(a["id"], a["level"], a["rel_altitude"]) for a in advisories] == [(0, 2, 31), (1, 2, 31)]

    # a write after the last track applies from the next pass
    for reply in replies:
        tracker.file_reply(reply)
    advisories, _ = tracker.scan_end((4, 1680))
    assert advisories == [] and tracker.own_altitude == 1680


def test_interface_crc_examples():
    examples = [([0xA5030000], 0x29FA85AC), ([0xA5020001, 0x00000064], 0x169109FA),
                ([0xA5010002, 0x00000007, 0x00000258], 0x05BDC317),
                ([0xA5040001, 0x00000000], 0x0E02D460),
                ([0x5A830002, 0x00000000, 0x53520001], 0x787F69A6)]
    for words, crc in examples:
        assert model.crc32_words(words) == crc


def test_host_parser_truncated_packet_swallows_the_next():
    host = model.HostLink()
    for word in model.write_packets([(0x03, 12345)])[0]:
        host.word(word)
    for word in [0xA5010002, 0x00000003]:
        host.word(word)
    for word in model.write_packets([(0x03, 22222)])[0]:
        host.word(word)
    replies = []
    for word in model.host_packet(model.PACKET_READ, [0x03]):
        replies += host.word(word)
    assert replies == [(0x03, 12345)]
    assert host.rx_errors >= 2


def test_host_parser_bad_crc_and_register_rules():
    host = model.HostLink()
    packet = model.write_packets([(0x0A, 5)])[0]
    packet[-1] ^= 1
    for word in packet:
        host.word(word)
    assert host.registers[0x0A] == 1 and host.rx_errors == 1
    for word in model.write_packets([(0x0A, 0), (0x00, 7), (0x123, 9)])[0]:
        host.word(word)
    assert host.registers[0x0A] == 1 and host.registers[0x00] == 0x53520001
    replies = []
    for word in model.host_packet(model.PACKET_READ, [0x20]):
        replies += host.word(word)
    assert replies == [(0x20, 0)]


def test_tracker_drops_whisper_shout_duplicate():
    tracker = model.Tracker()
    reply = {"kind": 0, "range": 500, "alt_valid": True, "altitude": 80,
             "bearing_valid": True, "bearing": 40, "address": 0}
    assert tracker.file_reply(reply) == ("new", 0)
    assert tracker.file_reply(dict(reply, range=501)) == ("duplicate", 0)
    assert tracker.file_reply(dict(reply, range=510)) == ("new", 1)


def test_degarbler_resolves_by_amplitude():
    # a lone pulse of S in a slot of R belongs to S, so R's bit stays 0
    config = model.FrontEndConfig(window_len=2000, amp_threshold=500, modes_threshold=8000)
    code_r = model.altitude_to_gillham(35)
    assert not model.slots_from_code(code_r)["A2"]
    pulses = []
    for start, altitude, amplitude in ((100, 35, 100), (239, 191, 300)):
        code = model.altitude_to_gillham(altitude)
        slots = model.slots_from_code(code)
        pulses += [model.Pulse(start, 10, amplitude, 50.0, 0.3),
                   model.Pulse(start + 487, 10, amplitude, 50.0, 0.3)]
        for k, name in enumerate(model.SLOT_NAMES):
            if name != "X" and slots[name]:
                pulses.append(model.Pulse(start + model.SLOT_OFFSETS[k], 10, amplitude, 50.0, 0.3))
    entries, _, _, _ = model.front_end_window(pulses, config)
    replies = model.modec_replies(entries, 2000)
    assert [r["time"] for r in replies] == [100, 239]
    weak, strong = replies
    assert not weak["phantom"] and not strong["phantom"]
    clean = ~weak["garble_mask"] & 0xFFF
    assert weak["code"] & clean == code_r & clean


def three_reply_window(s_amplitude):
    config = model.FrontEndConfig(window_len=2000, amp_threshold=500, modes_threshold=8000)
    pulses = []
    for start, code, amplitude, bearing in ((60, 0x004, 250, 30.0), (199, 0x006, s_amplitude, 150.0),
                                            (129, 0x000, 340, 260.0)):
        slots = model.slots_from_code(code)
        pulses += [model.Pulse(start, 10, amplitude, bearing, 0.2),
                   model.Pulse(start + 487, 10, amplitude, bearing, 0.2)]
        for k, name in enumerate(model.SLOT_NAMES):
            if name != "X" and slots[name]:
                pulses.append(model.Pulse(start + model.SLOT_OFFSETS[k], 10, amplitude, bearing, 0.2))
    entries, _, _, _ = model.front_end_window(pulses, config)
    return {r["time"]: r for r in model.modec_replies(entries, 2000)}


def test_slot_claimed_by_another_reply_is_not_garbled():
    # S's F1 in R's A2 slot has S's amplitude, and T's A1 slot lies on it
    replies = three_reply_window(450)
    assert sorted(replies) == [60, 129, 199]
    r = replies[60]
    assert (r["code"], r["garble_mask"], r["phantom"]) == (0x004, 0, False)
    t = replies[129]
    assert t["garble_mask"] == 0 and t["code"] == 0


def test_slot_claimed_by_own_amplitude_is_still_garbled_by_a_third():
    # S at R's amplitude: R claims A2 against T, and S garbles it
    a2 = 1 << (11 - model.CODE_ORDER.index("A2"))
    r = three_reply_window(250)[60]
    assert r["code"] & a2 and r["garble_mask"] & a2 and not r["alt_valid"]


def test_tracker_drops_at_sixteenth_miss_with_limit_15():
    tracker = model.Tracker(limits=(15, 2))
    reply = {"kind": 0, "range": 200, "alt_valid": True, "altitude": 240,
             "bearing_valid": True, "bearing": 20, "address": 0}
    reported = []
    for scan in range(20):
        if scan < 3:
            tracker.file_reply(reply)
        _, snapshots = tracker.scan_end()
        reported.append(len(snapshots))
    # updated in scans 0 to 2, then 15 scans without an update are kept and the 16th drops it
    assert reported == [1] * 18 + [0] * 2


def test_tracker_drops_at_first_miss_with_limit_0():
    tracker = model.Tracker(limits=(0, 2))
    reply = {"kind": 0, "range": 200, "alt_valid": False, "altitude": 0,
             "bearing_valid": False, "bearing": 0, "address": 0}
    tracker.file_reply(reply)
    assert len(tracker.scan_end()[1]) == 1
    assert tracker.scan_end()[1] == []


def test_report_framing():
    words = model.report_words(model.REPORT_CONFIG, [0x00000000, 0x53520001])
    assert words == [0x5A830002, 0x00000000, 0x53520001, 0x787F69A6]
    status = model.status_report(3, 1, 0, 5, 2, 12)
    assert status == [0x00030100, 0x0502000C]
    modec = model.modec_report({"time": 100, "phantom": False, "garble_mask": 0x800,
                                "bearing": 5, "amplitude": 9, "code": 0xD58})
    assert modec == [(100 << 18) | (1 << 16) | (5 << 9) | (9 << 1), (0x800 << 20) | (0xD58 << 4)]
