"""Citrine-SRP reference model"""

import math

import numpy as np

TICKS_PER_BIT = 24
WINDOW_EXT = 520
FRAME_SPACING = 487
SLOT_OFFSETS = [35, 70, 104, 139, 174, 209, 244, 278, 313, 348, 383, 418, 452]
SLOT_NAMES = ["C1", "A1", "C2", "A2", "C4", "A4", "X", "B1", "D1", "B2", "D2", "B4", "D4"]
CODE_ORDER = ["A4", "A2", "A1", "B4", "B2", "B1", "C4", "C2", "C1", "D4", "D2", "D1"]
ATAN_TABLE = [2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1]
MODES_POLY = 0x1FFF409
CRC32_POLY = 0x04C11DB7

# Threat tables: level -> (TAU, DMOD, ZTHR), None where the level gives no such advisory
TA_TABLE = {2: (20, 89, 34), 3: (25, 98, 34), 4: (30, 142, 34), 5: (40, 222, 34),
            6: (45, 296, 34), 7: (48, 385, 34)}
RA_TABLE = {3: (15, 59, 24), 4: (20, 104, 24), 5: (25, 163, 24), 6: (30, 237, 24),
            7: (35, 326, 28)}

# Level 7 vertical thresholds above FL420 (row 7+)
FL420 = 1680
ZTHR_ABOVE_FL420 = {7: (48, 32)}

REPORT_TRACK = 0x81
REPORT_ADVISORY = 0x82
REPORT_CONFIG = 0x83
REPORT_STATUS = 0x84
REPORT_MODEC = 0x85
REPORT_MODES = 0x86

PACKET_WRITE = 0x01
PACKET_OWN_ALT = 0x02
PACKET_ALARM_CLEAR = 0x03
PACKET_READ = 0x04

REGISTER_RESET = {
    0x00: 0x53520001, 0x01: 0, 0x02: 4800, 0x03: 40000, 0x04: 4, 0x05: 0x0A6,
    0x06: 800000, 0x07: 8191, 0x08: (16 << 5) | 8, 0x09: 8191, 0x0A: 1,
    0x0B: (8 << 16) | (20 << 8) | 16, 0x0C: (2 << 4) | 3, 0x0D: 0,
}
REGISTER_MASK = {
    0x01: 0x7, 0x02: 0x3FFF, 0x03: 0xFFFFF, 0x04: 0xF, 0x05: 0x3FF, 0x06: 0xFFFFFF,
    0x07: 0x1FFF, 0x08: 0x3FF, 0x09: 0x1FFF, 0x0A: 0x7, 0x0B: 0x7FFFFF, 0x0C: 0xFF,
    0x0D: 0xFFFF,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---------------------------------------------------------------- CRCs

def modes_syndrome(bits):
    remainder = 0
    for bit in bits:
        remainder = (remainder << 1) | bit
        if remainder >> 24:
            remainder ^= MODES_POLY
    return remainder


def modes_parity(bits):
    """Parity field of a message whose first len(bits) bits are given (PI for AA = 0)."""
    return modes_syndrome(list(bits) + [0] * 24)


def int_to_bits(value, count):
    return [(value >> (count - 1 - n)) & 1 for n in range(count)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def crc32_word(crc, word):
    for n in range(31, -1, -1):
        bit = ((word >> n) & 1) ^ (crc >> 31)
        crc = (crc << 1) & 0xFFFFFFFF
        if bit:
            crc ^= CRC32_POLY
    return crc


def crc32_words(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc32_word(crc, word)
    return crc


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC32_POLY) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
    return crc


# ---------------------------------------------------------------- host packets

def host_packet(kind, payload):
    header = (0xA5 << 24) | (kind << 16) | len(payload)
    words = [header] + list(payload)
    return words + [crc32_words(words)]


def write_packets(pairs):
    packets = []
    for start in range(0, len(pairs), 4):
        payload = []
        for address, value in pairs[start:start + 4]:
            payload += [address, value & 0xFFFFFFFF]
        packets.append(host_packet(PACKET_WRITE, payload))
    return packets


def report_words(kind, payload):
    header = (0x5A << 24) | (kind << 16) | len(payload)
    words = [header] + list(payload)
    return words + [crc32_words(words)]


# ---------------------------------------------------------------- CORDIC

def cordic(i_samples, q_samples):
    """Vectoring CORDIC: 11-bit magnitude and 10-bit phase (1024 per turn)."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    negative = i_samples < 0
    x = np.where(negative, -i_samples, i_samples)
    y = np.where(negative, -q_samples, q_samples)
    z = np.where(negative, 8192, 0)
    for n in range(10):
        dx = y >> n
        dy = x >> n
        up = y >= 0
        x, y = np.where(up, x + dx, x - dx), np.where(up, y - dy, y + dy)
        z = np.where(up, z + ATAN_TABLE[n], z - ATAN_TABLE[n]) % 16384
        assert np.all(np.abs(x) < 4096) and np.all(np.abs(y) < 4096)
    assert np.all(x < 2048)
    return x, z >> 4


def bearing_cordic(ew_acc, ns_acc):
    """Vectoring CORDIC on (ns, ew): 7-bit bearing, 0 north, 32 east."""
    if ew_acc == 0 and ns_acc == 0:
        return 0
    x, y, z = ns_acc, ew_acc, 0
    if x < 0:
        x, y, z = -x, -y, 8192
    for n in range(12):
        dx = y >> n
        dy = x >> n
        if y >= 0:
            x, y, z = x + dx, y - dy, z + ATAN_TABLE[n]
        else:
            x, y, z = x - dx, y + dy, z - ATAN_TABLE[n]
        z %= 16384
    return ((z + 64) % 16384) >> 7


def bearing_code(degrees):
    return int(math.floor(degrees * 128 / 360 + 0.5)) % 128


# ---------------------------------------------------------------- sample synthesis

def element_samples(amplitude, bearing_degrees, phase_turns):
    """Rounded I/Q of the four elements (N, E, S, W) for one arrival."""
    theta = math.radians(bearing_degrees)
    common = 2 * math.pi * phase_turns
    samples = []
    for k in range(4):
        phase = 0.4 * math.pi * math.cos(theta - k * math.pi / 2) + common
        samples.append((int(math.floor(amplitude * math.cos(phase) + 0.5)),
                        int(math.floor(amplitude * math.sin(phase) + 0.5))))
    return samples


class Pulse:
    """One RF pulse as the testbench plays it, in ticks after the reference tick."""

    def __init__(self, start, width, amplitude, bearing, phase):
        self.start = start
        self.width = width
        self.amplitude = amplitude
        self.bearing = bearing
        self.phase = phase

    def samples(self):
        return element_samples(self.amplitude, self.bearing, self.phase)


def synthesize(pulses, first_tick, tick_count):
    i_samples = np.zeros((tick_count, 4), dtype=np.int64)
    q_samples = np.zeros((tick_count, 4), dtype=np.int64)
    for pulse in pulses:
        begin = max(pulse.start - first_tick, 0)
        end = min(pulse.start + pulse.width - first_tick, tick_count)
        if end <= begin:
            continue
        for k, (i_value, q_value) in enumerate(pulse.samples()):
            i_samples[begin:end, k] += i_value
            q_samples[begin:end, k] += q_value
    return np.clip(i_samples, -512, 511), np.clip(q_samples, -512, 511)


# ---------------------------------------------------------------- front end

class FrontEndConfig:
    def __init__(self, window_len=4800, amp_threshold=8191, width_min=8, width_max=16,
                 modes_threshold=8191):
        self.window_len = window_len
        self.amp_threshold = amp_threshold
        self.width_min = width_min
        self.width_max = width_max
        self.modes_threshold = modes_threshold


def wrap10(value):
    return ((value + 512) % 1024) - 512


def front_end_window(pulses, config, offset=0):
    """Pulse entries and Mode S messages of one window opened at the reference tick.

    offset shifts the window start (stamp) against the reference tick.
    """
    end_rel = config.window_len + WINDOW_EXT
    # a Mode S message begun just before the end runs on for up to 2,880 ticks
    first_tick = offset - 200
    tick_count = end_rel + 3300
    i_samples, q_samples = synthesize(pulses, first_tick, tick_count)
    magnitude, phase = cordic(i_samples, q_samples)
    sums = magnitude.sum(axis=1)
    rel = np.arange(tick_count) + first_tick - offset

    entries = []
    above_prev = False
    current = None
    for n in range(tick_count):
        if rel[n] < 0:
            above_prev = sums[n] >= config.amp_threshold
            current = None
            continue
        if rel[n] >= end_rel:
            break
        above = sums[n] >= config.amp_threshold
        if above and not above_prev:
            current = {"time": int(rel[n]), "width": 0, "peak": 0, "ew": 0, "ns": 0}
        if above and current is not None:
            current["width"] = min(current["width"] + 1, 31)
            current["peak"] = max(current["peak"], int(sums[n]))
            current["ew"] = signed(current["ew"] + wrap10(int(phase[n, 1] - phase[n, 3])), 16)
            current["ns"] = signed(current["ns"] + wrap10(int(phase[n, 0] - phase[n, 2])), 16)
        if not above and above_prev and current is not None:
            if config.width_min <= current["width"] <= config.width_max:
                current["amplitude"] = min(current["peak"] >> 7, 63)
                current["bearing"] = bearing_cordic(current["ew"], current["ns"])
                entries.append(current)
            current = None
        above_prev = above

    messages = modes_receive(sums, rel, config, entries)
    return entries, messages, sums, rel


def modes_receive(sums, rel, config, entries):
    q = sums >= config.modes_threshold
    end_rel = config.window_len + WINDOW_EXT
    messages = []
    index_of = {int(r): n for n, r in enumerate(rel)}
    pulse_spans = [(0, 12), (24, 36), (84, 96), (108, 120)]
    quiet_spans = [(13, 23), (37, 83), (121, 191)]
    n = 0
    while n < len(rel):
        t0 = n - 191
        if t0 < 0 or rel[t0] < 0:
            n += 1
            continue
        if rel[t0] >= end_rel:
            break
        good = all(q[t0 + a:t0 + b].sum() >= 10 for a, b in pulse_spans)
        good = good and all(q[t0 + a:t0 + b].sum() <= 2 for a, b in quiet_spans)
        good = good and bool(q[t0]) and not (t0 > 0 and bool(q[t0 - 1]))
        if not good:
            n += 1
            continue
        bits = []
        count = 56
        k = 0
        while k < count:
            start = t0 + 192 + 24 * k
            first = int(sums[start:start + 12].sum())
            second = int(sums[start + 12:start + 24].sum())
            bits.append(1 if first > second else 0)
            if k == 0 and bits[0] == 1:
                count = 112
            k += 1
        time = int(rel[t0])
        bearing = None
        for entry in entries:
            if entry["time"] == time:
                bearing = entry["bearing"]
        data = bits_to_int(bits) << (112 - len(bits))
        messages.append({"time": time, "long": len(bits) == 112, "data": data,
                         "syndrome": modes_syndrome(bits), "bearing": bearing})
        n = t0 + 192 + 24 * count
    return messages


# ---------------------------------------------------------------- Mode C

def gillham_to_altitude(code):
    """12-bit {A4 A2 A1 B4 B2 B1 C4 C2 C1 D4 D2 D1} to 100 ft units, None if illegal."""
    bit = {name: (code >> (11 - n)) & 1 for n, name in enumerate(CODE_ORDER)}
    if bit["C1"] == 0 and bit["C2"] == 0 and bit["C4"] == 0:
        return None
    hundreds = 0
    if bit["C1"]:
        hundreds ^= 7
    if bit["C2"]:
        hundreds ^= 3
    if bit["C4"]:
        hundreds ^= 1
    if hundreds & 5 == 5:
        hundreds ^= 2
    if hundreds > 5:
        return None
    five_hundreds = 0
    for name, mask in (("D2", 0xFF), ("D4", 0x7F), ("A1", 0x3F), ("A2", 0x1F), ("A4", 0x0F),
                       ("B1", 0x07), ("B2", 0x03), ("B4", 0x01)):
        if bit[name]:
            five_hundreds ^= mask
    if five_hundreds & 1:
        hundreds = 6 - hundreds
    return five_hundreds * 5 + hundreds - 13


def altitude_to_gillham(hundreds_of_feet):
    for code in range(4096):
        if code & 1:
            continue
        if gillham_to_altitude(code) == hundreds_of_feet:
            return code
    raise ValueError(hundreds_of_feet)


def code_from_slots(slots):
    """slots: dict name -> bit. Returns the 12-bit code in report order."""
    code = 0
    for name in CODE_ORDER:
        code = (code << 1) | slots.get(name, 0)
    return code


def slots_from_code(code):
    return {name: (code >> (11 - n)) & 1 for n, name in enumerate(CODE_ORDER)}


def find_pulse(entries, time):
    """Earliest pulse with its leading edge within 2 ticks of time."""
    for entry in entries:
        if abs(entry["time"] - time) <= 2:
            return entry
    return None


def modec_replies(entries, window_len, margins=None):
    """Framed, degarbled Mode C replies of one closed pulse list.

    margins, when given, collects every amplitude difference that a decision used.
    """
    if margins is None:
        margins = []
    framed = []
    for entry in entries:
        if entry["time"] > window_len:
            continue
        f2 = find_pulse([e for e in entries if e is not entry], entry["time"] + FRAME_SPACING)
        if f2 is None:
            continue
        slots = {}
        for k, offset in enumerate(SLOT_OFFSETS):
            if SLOT_NAMES[k] == "X":
                continue
            slots[SLOT_NAMES[k]] = find_pulse(entries, entry["time"] + offset)
        framed.append({"time": entry["time"], "f1": entry, "f2": f2, "slots": slots})

    def positions(reply):
        found = [reply["f1"]["time"], reply["f2"]["time"]]
        found += [pulse["time"] for pulse in reply["slots"].values() if pulse is not None]
        return found

    replies = []
    for reply in framed:
        code_bits = {}
        garbled = {}
        for name, pulse in reply["slots"].items():
            code_bits[name] = 1 if pulse is not None else 0
            garbled[name] = 0
            if pulse is None:
                continue
            claimed = False
            for other in framed:
                if other is reply or abs(other["time"] - reply["time"]) > 489:
                    continue
                if not any(abs(pulse["time"] - p) <= 2 for p in positions(other)):
                    continue
                own = reply["f1"]["amplitude"]
                foreign = other["f1"]["amplitude"]
                margins += [abs(pulse["amplitude"] - own), abs(pulse["amplitude"] - foreign)]
                if abs(pulse["amplitude"] - own) <= 3 and abs(pulse["amplitude"] - foreign) > 3:
                    continue
                if abs(pulse["amplitude"] - foreign) <= 3 and abs(pulse["amplitude"] - own) > 3:
                    claimed = True
                    continue
                garbled[name] = 1

            # A slot that another reply claims is neither R's bit nor garbled
            if claimed:
                code_bits[name] = 0
                garbled[name] = 0
        phantom = False
        for other in framed:
            if other is reply:
                continue
            other_positions = positions(other)
            if any(abs(reply[key]["time"] - p) <= 2 for key in ("f1", "f2") for p in other_positions):
                margins.append(abs(reply["f1"]["amplitude"] - reply["f2"]["amplitude"]))
                if abs(reply["f1"]["amplitude"] - reply["f2"]["amplitude"]) > 3:
                    phantom = True
        code = code_from_slots(code_bits)
        mask = code_from_slots(garbled)
        altitude = gillham_to_altitude(code)
        replies.append({"time": reply["time"], "code": code, "garble_mask": mask,
                        "phantom": phantom, "bearing": reply["f1"]["bearing"],
                        "amplitude": reply["f1"]["amplitude"],
                        "alt_valid": mask == 0 and altitude is not None,
                        "altitude": 4 * altitude if (mask == 0 and altitude is not None) else 0})
    return replies


# ---------------------------------------------------------------- Mode S

def modes_reply(message):
    """Reply for association, or None if the message is not passed on."""
    data = message["data"]
    df = data >> 107
    crc_ok = message["syndrome"] == 0
    if df in (11, 17, 18):
        if not crc_ok:
            return None
        return {"address": (data >> 80) & 0xFFFFFF, "alt_valid": False, "altitude": 0}
    if df in (0, 4, 16, 20):
        m_bit = (data >> 86) & 1
        q_bit = (data >> 84) & 1
        if m_bit == 0 and q_bit == 1:
            n = (((data >> 87) & 0x3F) << 5) | (((data >> 85) & 1) << 4) | ((data >> 80) & 0xF)
            return {"address": message["syndrome"], "alt_valid": True, "altitude": n - 40}
        return {"address": message["syndrome"], "alt_valid": False, "altitude": 0}
    return None


def ac_field(altitude_25ft):
    n = altitude_25ft + 40
    assert 0 <= n < 2048
    return ((n >> 5) << 7) | (((n >> 4) & 1) << 5) | (1 << 4) | (n & 0xF)


def build_modes(df, fields_bits, address, overlay):
    """fields_bits: the message bits after DF (27 for short, 83 for long) before parity."""
    total = 56 if df < 16 else 112
    body = int_to_bits(df, 5) + list(fields_bits)
    assert len(body) == total - 24
    parity = modes_parity(body)
    if overlay:
        parity ^= address
    bits = body + int_to_bits(parity, 24)
    return bits_to_int(bits), bits


# ---------------------------------------------------------------- association and tracking

class Track:
    def __init__(self, ident, reply):
        self.ident = ident
        self.modes = reply["kind"] == 1
        self.address = reply["address"] if self.modes else 0
        self.r = 16 * reply["range"]
        self.v = 0
        self.r_pred = self.r
        self.alt_valid = reply["alt_valid"]
        self.a = 16 * reply["altitude"] if reply["alt_valid"] else 0
        self.ad = 0
        self.a_pred = self.a
        self.bearing_valid = reply["bearing_valid"]
        self.bearing = reply["bearing"]
        self.hits = 0
        self.misses = 0
        self.updated = True
        self.update_reply = reply
        self.confirmed = False
        self.level = 0

    def predicted_range(self):
        return self.r_pred >> 4

    def predicted_altitude(self):
        return self.a_pred >> 4


def circular_distance(a, b):
    d = abs(a - b) % 128
    return min(d, 128 - d)


class Tracker:
    def __init__(self, gates=(16, 20, 8), limits=(3, 2), sensitivity=1, own_altitude=0):
        self.tracks = {}
        self.range_gate, self.alt_gate, self.bearing_gate = gates
        self.drop_misses, self.confirm_hits = limits
        self.sensitivity = sensitivity
        self.own_altitude = own_altitude
        self.dropped_for_room = 0

    def matches(self, track, reply):
        if abs(reply["range"] - track.predicted_range()) > self.range_gate:
            return False
        if reply["kind"] == 1:
            return track.modes and (track.address & 0x3FFFF) == (reply["address"] & 0x3FFFF)
        if track.modes:
            return False
        if reply["alt_valid"] and track.alt_valid:
            if abs(reply["altitude"] - track.predicted_altitude()) > self.alt_gate:
                return False
        if reply["bearing_valid"] and track.bearing_valid:
            if circular_distance(reply["bearing"], track.bearing) > self.bearing_gate:
                return False
        return True

    def candidates(self, reply):
        found = [t for t in self.tracks.values() if self.matches(t, reply)]
        found.sort(key=lambda t: (abs(reply["range"] - t.predicted_range()), t.ident))
        return found[:2]

    def update(self, track, reply):
        e = 16 * reply["range"] - track.r_pred
        track.r = track.r_pred + (e >> 1)
        track.v = signed(track.v + (e >> 2), 16)
        if reply["alt_valid"]:
            if track.alt_valid:
                e = 16 * reply["altitude"] - track.a_pred
                track.a = track.a_pred + (e >> 1)
                track.ad = signed(track.ad + (e >> 2), 16)
            else:
                track.alt_valid = True
                track.a = 16 * reply["altitude"]
                track.ad = 0
        elif track.alt_valid:
            track.a = track.a_pred
        if reply["bearing_valid"]:
            track.bearing_valid = True
            track.bearing = reply["bearing"]
        track.updated = True
        track.update_reply = reply

    def file_reply(self, reply):
        found = self.candidates(reply)
        for track in found:
            if not track.updated:
                self.update(track, reply)
                return "update", track.ident
        if found:
            first = found[0].update_reply
            if (first is not None and abs(first["range"] - reply["range"]) <= 2
                    and first["alt_valid"] == reply["alt_valid"]
                    and first["altitude"] == reply["altitude"]):
                return "duplicate", found[0].ident
        for ident in range(64):
            if ident not in self.tracks:
                self.tracks[ident] = Track(ident, reply)
                return "new", ident
        self.dropped_for_room += 1
        return "dropped", None

    def scan_end(self, altitude_write=None):
        """Returns (advisory changes, track snapshots) in id order.

        altitude_write, (ident, own altitude), is an OWN_ALT write that the threat pass meets
        just before it takes track ident. That track and every later one see the new value.
        """
        dropped = []
        for ident in sorted(self.tracks):
            track = self.tracks[ident]
            if track.updated:
                track.hits = min(track.hits + 1, 15)
                track.misses = 0
            else:
                # a missed track coasts at its rate
                track.misses += 1
                track.r = track.r_pred
                track.a = track.a_pred
            if track.misses > self.drop_misses:
                if track.level != 0:
                    track.level = 0
                    dropped.append(self.snapshot(track))
                del self.tracks[ident]
                continue
            if track.hits >= self.confirm_hits:
                track.confirmed = True
        advisories = dropped
        for ident in sorted(self.tracks):
            if altitude_write is not None and ident >= altitude_write[0]:
                self.own_altitude = altitude_write[1]
            track = self.tracks[ident]
            level = self.threat_level(track, self.own_altitude) if track.confirmed else 0
            if level != track.level:
                track.level = level
                advisories.append(self.snapshot(track))
        if altitude_write is not None:
            self.own_altitude = altitude_write[1]
        snapshots = [self.snapshot(self.tracks[ident]) for ident in sorted(self.tracks)]
        for track in self.tracks.values():
            track.r_pred = track.r + track.v
            track.a_pred = track.a + track.ad
            track.updated = False
            track.update_reply = None
        return advisories, snapshots

    def snapshot(self, track):
        return {"id": track.ident, "level": track.level, "modes": track.modes,
                "confirmed": track.confirmed, "range": track.r >> 4,
                "range_pred": (track.r + track.v) >> 4, "altitude": track.a >> 4,
                "alt_valid": track.alt_valid, "bearing_valid": track.bearing_valid,
                "bearing": track.bearing, "range_rate": track.v, "alt_rate": track.ad,
                "address": track.address, "rel_altitude": (track.a >> 4) - self.own_altitude}

    def threat_level(self, track, own_altitude):
        level = 0
        r = track.r >> 4
        a = (track.a >> 4) - own_altitude
        ta_row, ra_row = threat_rows(max(self.sensitivity, 1), own_altitude)
        if ta_row is not None and threat_test(r, track.v, a, track.ad, track.alt_valid, *ta_row):
            level = 1
        if ra_row is not None and threat_test(r, track.v, a, track.ad, track.alt_valid, *ra_row):
            level = 2
        return level


def threat_rows(level, own_altitude):
    """TA and RA rows (TAU, DMOD, ZTHR) at a level and own altitude, None where there is none."""
    ta_row = TA_TABLE.get(level)
    ra_row = RA_TABLE.get(level)
    if own_altitude > FL420 and level in ZTHR_ABOVE_FL420:
        zthr_ta, zthr_ra = ZTHR_ABOVE_FL420[level]
        ta_row = ta_row[:2] + (zthr_ta,)
        ra_row = ra_row[:2] + (zthr_ra,)
    return ta_row, ra_row


def range_test(r, rd, tau, dmod):
    return r <= dmod or (rd < 0 and 16 * r <= tau * (-rd))


def vertical_test(a, ad, tau, zthr):
    return abs(a) <= zthr or (a * ad < 0 and 16 * abs(a) <= tau * abs(ad))


def threat_test(r, rd, a, ad, alt_valid, tau, dmod, zthr):
    if not range_test(r, rd, tau, dmod):
        return False
    return (not alt_valid) or vertical_test(a, ad, tau, zthr)


# ---------------------------------------------------------------- reports

def track_report(snapshot):
    w1 = (snapshot["id"] << 24) | (snapshot["level"] << 22) | (int(snapshot["modes"]) << 21)
    w1 |= (int(snapshot["confirmed"]) << 20) | (snapshot["range"] & 0xFFFF)
    w2 = ((snapshot["altitude"] & 0xFFFF) << 16) | (int(snapshot["bearing_valid"]) << 7)
    w2 |= snapshot["bearing"] & 0x7F
    w3 = ((snapshot["range_rate"] & 0xFFFF) << 16) | (snapshot["alt_rate"] & 0xFFFF)
    w4 = snapshot["address"] & 0xFFFFFF
    return [w1, w2, w3, w4]


def advisory_report(snapshot):
    w1 = (snapshot["id"] << 24) | (snapshot["level"] << 16) | (snapshot["range"] & 0xFFFF)
    w2 = ((snapshot["rel_altitude"] & 0xFFFF) << 16) | (snapshot["alt_rate"] & 0xFFFF)
    return [w1, w2]


def modec_report(reply):
    w1 = ((reply["time"] & 0x3FFF) << 18) | (int(reply["phantom"]) << 17)
    w1 |= (int(reply["garble_mask"] != 0) << 16) | ((reply["bearing"] & 0x7F) << 9)
    w1 |= (reply["amplitude"] & 0x3F) << 1
    w2 = (reply["garble_mask"] << 20) | (reply["code"] << 4)
    return [w1, w2]


def modes_report(message):
    bearing_valid = message["bearing"] is not None
    bearing = message["bearing"] if bearing_valid else 0
    crc_ok = message["syndrome"] == 0
    data = message["data"]
    w1 = ((message["time"] & 0x3FFF) << 18) | (int(message["long"]) << 17) | (int(crc_ok) << 16)
    w1 |= (int(bearing_valid) << 15) | (bearing << 8)
    return [w1, (data >> 80) & 0xFFFFFFFF, (data >> 48) & 0xFFFFFFFF, (data >> 16) & 0xFFFFFFFF,
            ((data & 0xFFFF) << 16) | (message["syndrome"] >> 8)]


def status_report(scan, voided, overflows, tracks, rx_errors, replies):
    w1 = ((scan & 0xFFFF) << 16) | (min(voided, 255) << 8) | min(overflows, 255)
    w2 = (min(tracks, 127) << 24) | (min(rx_errors, 255) << 16) | min(replies, 0xFFFF)
    return [w1, w2]


# ---------------------------------------------------------------- host parser and registers

PACKET_LENGTHS = {PACKET_WRITE: (2, 4, 6, 8), PACKET_OWN_ALT: (1,), PACKET_ALARM_CLEAR: (0,),
                  PACKET_READ: (1,)}


def header_checks(word):
    kind = (word >> 16) & 0xFF
    return word >> 24 == 0xA5 and kind in PACKET_LENGTHS and (word & 0xFFFF) in PACKET_LENGTHS[kind]


class HostLink:
    """Packet parser and register file as seen at the host ports."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.packet = []
        self.rx_errors = 0

    def write(self, address_word, value):
        if address_word > 0xFF or address_word not in REGISTER_MASK:
            return
        value &= REGISTER_MASK[address_word]
        if address_word == 0x0A and value == 0:
            value = 1
        self.registers[address_word] = value

    def read(self, address_word):
        if address_word > 0xFF:
            return 0
        return self.registers.get(address_word, 0)

    def word(self, word):
        """Takes one accepted word; returns the CONFIG reports it causes."""
        if not self.packet:
            if header_checks(word):
                self.packet = [word]
            else:
                self.rx_errors += 1
            return []
        length = self.packet[0] & 0xFFFF
        if len(self.packet) < length + 1:
            self.packet.append(word)
            return []
        packet, self.packet = self.packet, []
        if crc32_words(packet) != word:
            self.rx_errors += 1
            return []
        kind = (packet[0] >> 16) & 0xFF
        payload = packet[1:]
        if kind == PACKET_WRITE:
            for n in range(0, len(payload), 2):
                self.write(payload[n], payload[n + 1])
        elif kind == PACKET_OWN_ALT:
            self.registers[0x0D] = payload[0] & 0xFFFF
        elif kind == PACKET_READ:
            return [(payload[0], self.read(payload[0]))]
        return []

    def config(self, address):
        return self.registers[address]
