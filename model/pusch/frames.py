import struct
import zlib

import numpy as np

SYNC = bytes([0xF6] * 4 + [0x28] * 4)
IDLE = 0x2D
VERSION = 1
DL_VERSION = 2
RE_COUNT = 768
SYMBOLS = 14
DROP_SYMBOL = 15

FH_HEADER = 8
FH_FRAME = 8 + FH_HEADER + 3 * RE_COUNT + 4
DL_HEADER = 12
DL_FRAME_MAX = 8 + DL_HEADER + 3 * RE_COUNT + 4 * ((RE_COUNT // 8 + 3) // 4) + 4

ETHERTYPE = 0x88B5
ETH_MIN_PAYLOAD = 46
BROADCAST = bytes([0xFF] * 6)
IMAGE_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x01])
HOST_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x02])

MSG_DESCRIPTOR = 0x01
MSG_REGISTER_WRITE = 0x02
MSG_REGISTER_READ = 0x03
MSG_REGISTER_DATA = 0x83
MSG_UCI_REPORT = 0x10
MSG_PART2_REQUEST = 0x11
MSG_PART2_REPORT = 0x12
MSG_TRACE = 0x20
MSG_EVENT = 0x30

REPORT_HEADER = 12
STATUS_DROP = 0x01
STATUS_GAP = 0x02
PART2_HEADER = 8

CLASS_DATA = 1
CLASS_CANDIDATE = 6

FLAG_DROP = 0x01
FLAG_BITMAP = 0x02
FLAG_NOISE_DEFAULT = 0x04
FLAG_RESERVED = 0x08


class FrameError(ValueError):
    pass


# crc

def _crc32_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ 0x04C11DB7) if value & 0x80000000 else (value << 1)
            value &= 0xFFFFFFFF
        table.append(value)
    return table


CRC32_TABLE = _crc32_table()
_BIT_REVERSE = bytes(int(f"{b:08b}"[::-1], 2) for b in range(256))


def crc32_reference(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC32_TABLE[(crc >> 24) ^ byte]
    return crc


def _reflect32(value):
    return int(f"{value:032b}"[::-1], 2)


def crc32(data):
    # the reflected zlib crc of bit-reversed bytes is the same register, mirrored and inverted
    return _reflect32(zlib.crc32(bytes(data).translate(_BIT_REVERSE))) ^ 0xFFFFFFFF


def ethernet_fcs(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


# re packing

def pack_res(res):
    res = np.asarray(res, dtype=np.int64).reshape(-1, 2)
    if res.size and (res.min() < -2048 or res.max() > 2047):
        raise FrameError("RE value outside 12 bits")
    i = res[:, 0] & 0xFFF
    q = res[:, 1] & 0xFFF
    out = np.empty((res.shape[0], 3), dtype=np.uint8)
    out[:, 0] = i >> 4
    out[:, 1] = ((i & 0xF) << 4) | (q >> 8)
    out[:, 2] = q & 0xFF
    return out.tobytes()


def unpack_res(data):
    raw = np.frombuffer(bytes(data), dtype=np.uint8).reshape(-1, 3).astype(np.int64)
    i = (raw[:, 0] << 4) | (raw[:, 1] >> 4)
    q = ((raw[:, 1] & 0xF) << 8) | raw[:, 2]
    res = np.stack([i, q], axis=1)
    return np.where(res >= 2048, res - 4096, res)


def _pad4(data):
    return bytes(data) + bytes(-len(data) % 4)


# fronthaul

def build_fronthaul(carrier, slot, symbol, res):
    res = np.asarray(res).reshape(-1, 2)
    if res.shape[0] != RE_COUNT:
        raise FrameError("fronthaul frame needs 768 REs")
    header = bytes([(VERSION << 4) | (carrier & 3), symbol]) + struct.pack(">HHH", slot & 0xFFFF, RE_COUNT, 0)
    body = header + pack_res(res)
    return SYNC + body + struct.pack(">I", crc32(body))


def _check_crc(frame):
    body = frame[8:-4]
    sent = struct.unpack(">I", frame[-4:])[0]
    if crc32(body) != sent:
        raise FrameError("bad CRC")
    return body


def parse_fronthaul(frame):
    frame = bytes(frame)
    if len(frame) != FH_FRAME:
        raise FrameError(f"fronthaul frame of {len(frame)} bytes")
    if frame[:8] != SYNC:
        raise FrameError("bad sync word")
    body = _check_crc(frame)
    if body[0] >> 4 != VERSION:
        raise FrameError("bad version")
    slot, count, reserved = struct.unpack(">HHH", body[2:8])
    if count != RE_COUNT or body[1] >= SYMBOLS:
        raise FrameError("bad header")
    return {"carrier": body[0] & 3, "symbol": body[1], "slot": slot, "res": unpack_res(body[FH_HEADER:])}


# decoder link

def _noise_bytes(noise):
    noise = int(noise)
    if not 0 <= noise < 1 << 24:
        raise FrameError("noise word outside 24 bits")
    return noise.to_bytes(3, "big")


def build_decoder_frame(carrier, slot, symbol, res, candidate, noise, noise_default=False):
    res = np.asarray(res, dtype=np.int64).reshape(-1, 2)
    candidate = np.asarray(candidate, dtype=bool).reshape(-1)
    count = res.shape[0]
    marked = int(candidate.sum())
    if candidate.shape[0] != count or count > RE_COUNT:
        raise FrameError("bad payload size")
    flags = (FLAG_BITMAP if marked else 0) | (FLAG_NOISE_DEFAULT if noise_default else 0)
    header = bytes([(DL_VERSION << 4) | (carrier & 3), symbol]) + struct.pack(">HHH", slot & 0xFFFF, count, marked)
    header += bytes([flags]) + _noise_bytes(noise)
    body = header + _pad4(pack_res(res))
    if marked:
        body += _pad4(np.packbits(candidate.astype(np.uint8)).tobytes())
    return SYNC + body + struct.pack(">I", crc32(body))


def build_drop_frame(carrier, slot, reason):
    if not 1 <= reason <= 15:
        raise FrameError("drop reason out of range")
    header = bytes([(DL_VERSION << 4) | (carrier & 3), DROP_SYMBOL]) + struct.pack(">HHH", slot & 0xFFFF, 0, 0)
    body = header + bytes([FLAG_DROP | (reason << 4), 0, 0, 0])
    return SYNC + body + struct.pack(">I", crc32(body))


def parse_decoder_frame(frame):
    frame = bytes(frame)
    if len(frame) < 8 + DL_HEADER + 4 or len(frame) % 4:
        raise FrameError(f"decoder-link frame of {len(frame)} bytes")
    if frame[:8] != SYNC:
        raise FrameError("bad sync word")
    body = _check_crc(frame)
    if body[0] >> 4 != DL_VERSION or body[0] & 0x0C:
        raise FrameError("bad version")
    symbol = body[1]
    slot, count, marked = struct.unpack(">HHH", body[2:8])
    flags = body[8]
    drop = bool(flags & FLAG_DROP)
    noise = int.from_bytes(body[9:12], "big")
    noise_default = bool(flags & FLAG_NOISE_DEFAULT)
    if drop != (symbol == DROP_SYMBOL) or symbol >= SYMBOLS and symbol != DROP_SYMBOL:
        raise FrameError("bad symbol or drop flag")
    if marked > count or bool(flags & FLAG_BITMAP) != (marked > 0) or flags & FLAG_RESERVED:
        raise FrameError("bad header")
    if drop and (count or (flags & 0x0F) != FLAG_DROP or noise or not flags >> 4):
        raise FrameError("bad drop frame")
    if not drop and (flags >> 4 or not noise & 0x8000):
        # every noise word that the reader sends has the top mantissa bit set
        raise FrameError("bad noise word or drop reason")
    payload_bytes = 3 * count + (-3 * count) % 4
    bitmap_bytes = ((count + 7) // 8 + 3) // 4 * 4 if marked else 0
    if len(body) != DL_HEADER + payload_bytes + bitmap_bytes:
        raise FrameError("length does not match N and M")
    res = unpack_res(body[DL_HEADER:DL_HEADER + 3 * count])
    if marked:
        bitmap = np.frombuffer(body[DL_HEADER + payload_bytes:], dtype=np.uint8)
        candidate = np.unpackbits(bitmap)[:count].astype(bool)
        if int(candidate.sum()) != marked:
            raise FrameError("bitmap does not match M")
        if any(np.unpackbits(bitmap)[count:]):
            raise FrameError("bitmap padding not zero")
    else:
        candidate = np.zeros(count, dtype=bool)
    if any(body[DL_HEADER + 3 * count:DL_HEADER + payload_bytes]):
        raise FrameError("payload padding not zero")
    return {"carrier": body[0] & 3, "symbol": symbol, "slot": slot, "drop": drop,
            "reason": flags >> 4, "res": res, "candidate": candidate,
            "noise": noise, "noise_default": noise_default}


def parse_decoder_slot(frame_list):
    # the 14 frames of a good slot or the one frame of a dropped slot
    parsed = [parse_decoder_frame(frame) for frame in frame_list]
    if len(parsed) == 1 and parsed[0]["drop"]:
        return parsed
    if [p["symbol"] for p in parsed] != list(range(SYMBOLS)) or any(p["drop"] for p in parsed):
        raise FrameError("a good slot leaves as symbols 0 to 13")
    if len({(p["carrier"], p["slot"]) for p in parsed}) != 1:
        raise FrameError("frames of more than one slot or carrier")
    if len({p["noise_default"] for p in parsed}) != 1:
        raise FrameError("default flag differs between symbols of a slot")
    if parsed[0]["noise_default"] and len({p["noise"] for p in parsed}) != 1:
        raise FrameError("NOISE_DEFAULT differs between symbols of a slot")
    return parsed


def decoder_frames(carrier, slot, result):
    classes = np.asarray(result.classes)
    counts = np.asarray(result.counts)
    x = np.asarray(result.x, dtype=np.int64)
    if result.noise is None:
        raise FrameError("result carries no noise words")
    frames = []
    for symbol in range(SYMBOLS):
        keep = (classes[symbol] == CLASS_DATA) | (classes[symbol] == CLASS_CANDIDATE)
        candidate = classes[symbol][keep] == CLASS_CANDIDATE
        if int(keep.sum()) != int(counts[symbol][0]) or int(candidate.sum()) != int(counts[symbol][1]):
            raise FrameError(f"symbol {symbol} counts disagree with classes")
        frames.append(build_decoder_frame(carrier, slot, symbol, x[symbol][keep], candidate,
                                          result.noise[symbol], result.noise_default))
    return frames


# host messages

def message(kind, carrier, sequence, body=b""):
    return bytes([kind, carrier & 0xFF]) + struct.pack(">H", sequence & 0xFFFF) + bytes(body)


def parse_message(payload):
    payload = bytes(payload)
    if len(payload) < 4:
        raise FrameError("message shorter than its header")
    kind, carrier, sequence = struct.unpack(">BBH", payload[:4])
    return {"type": kind, "carrier": carrier, "sequence": sequence, "body": payload[4:]}


def descriptor_message(carrier, sequence, words):
    return message(MSG_DESCRIPTOR, carrier, sequence, b"".join(struct.pack(">I", w & 0xFFFFFFFF) for w in words))


def descriptor_words(body):
    body = bytes(body)
    if len(body) < 28:
        raise FrameError("descriptor shorter than seven words")
    entries = struct.unpack(">I", body[4:8])[0] & 0x3F
    length = 4 * (7 + entries)
    if len(body) < length or any(body[length:]):
        raise FrameError("descriptor length does not match its run count")
    return list(struct.unpack(f">{7 + entries}I", body[:length]))


def _register_entry(address):
    if not 0 <= address <= 0xFFFF:
        raise FrameError("register address outside 16 bits")
    return struct.pack(">HH", address, 0)


def register_write_message(sequence, pairs):
    body = b"".join(_register_entry(a) + struct.pack(">I", d & 0xFFFFFFFF) for a, d in pairs)
    # the second header byte of a register message counts its entries, so padding is ignored
    if not 1 <= len(pairs) <= 255:
        raise FrameError("a register write carries one to 255 entries")
    return message(MSG_REGISTER_WRITE, len(pairs), sequence, body)


def register_read_message(sequence, addresses):
    if not 1 <= len(addresses) <= 4:
        raise FrameError("a register read names one to four addresses")
    return message(MSG_REGISTER_READ, len(addresses), sequence, b"".join(_register_entry(a) for a in addresses))


def register_data_message(sequence, pairs):
    if not 1 <= len(pairs) <= 4:
        raise FrameError("a register answer carries one to four entries")
    body = b"".join(_register_entry(a) + struct.pack(">I", d & 0xFFFFFFFF) for a, d in pairs)
    return message(MSG_REGISTER_DATA, len(pairs), sequence, body)


def register_pairs(body, count):
    if len(body) < 8 * count:
        raise FrameError("register message shorter than its count")
    entries = [struct.unpack(">HHI", body[8 * i:8 * i + 8]) for i in range(count)]
    if any(reserved for _, reserved, _ in entries):
        raise FrameError("reserved register bits set")
    return [(address, data) for address, _, data in entries]


def part2_request_message(carrier, sequence, slot, size):
    # a size above 3 is sent as it is, and the image refuses it
    if not 0 <= size <= 255:
        raise FrameError("part 2 size outside a byte")
    return message(MSG_PART2_REQUEST, carrier, sequence, struct.pack(">HBB", slot & 0xFFFF, size, 0))


def parse_part2_request(body):
    slot, size, reserved = struct.unpack(">HBB", bytes(body[:4]))
    if reserved:
        raise FrameError("bad part 2 request")
    return {"slot": slot, "size": size}


# uci reports

def _soft_bytes(values):
    values = np.asarray(values, dtype=np.int64).reshape(-1)
    if values.size and (values.min() < -128 or values.max() > 127):
        raise FrameError("soft bit outside a signed byte")
    return values.astype(np.int8).tobytes()


def report_body(slot, ack, csi1, candidates=0, drop_reason=0, gaps=0):
    status = (STATUS_DROP | (drop_reason << 4)) if drop_reason else 0
    if gaps:
        status |= STATUS_GAP
    ack_bytes = _soft_bytes(ack)
    csi1_bytes = _soft_bytes(csi1)
    header = struct.pack(">HBBHHHH", slot & 0xFFFF, status, 0, min(gaps, 0xFFFF),
                         len(ack_bytes), len(csi1_bytes), candidates)
    return header + ack_bytes + csi1_bytes


def slot_report_body(slot, result):
    return report_body(slot, result.soft["ack"], result.soft["csi1"], candidates=len(result.soft["csi2"]))


def parse_report_body(body):
    body = bytes(body)
    if len(body) < REPORT_HEADER:
        raise FrameError("report shorter than its header")
    slot, status, reserved, gaps, ack, csi1, candidates = struct.unpack(">HBBHHHH", body[:REPORT_HEADER])
    if len(body) < REPORT_HEADER + ack + csi1 or any(body[REPORT_HEADER + ack + csi1:]) or reserved:
        raise FrameError("report length does not match its counts")
    soft = np.frombuffer(body[REPORT_HEADER:REPORT_HEADER + ack + csi1], dtype=np.int8).astype(np.int64)
    return {"slot": slot, "drop": bool(status & STATUS_DROP), "gap": bool(status & STATUS_GAP),
            "reason": status >> 4, "gaps": gaps, "ack": soft[:ack], "csi1": soft[ack:],
            "candidates": candidates}


def part2_report_body(slot, size, soft):
    soft_bytes = _soft_bytes(soft)
    return struct.pack(">HBBHH", slot & 0xFFFF, size, 0, len(soft_bytes), 0) + soft_bytes


def parse_part2_report_body(body):
    body = bytes(body)
    if len(body) < PART2_HEADER:
        raise FrameError("part 2 report shorter than its header")
    slot, size, reserved, count, spare = struct.unpack(">HBBHH", body[:PART2_HEADER])
    if reserved or spare or size > 3 or len(body) < PART2_HEADER + count or any(body[PART2_HEADER + count:]):
        raise FrameError("part 2 report length does not match its count")
    soft = np.frombuffer(body[PART2_HEADER:PART2_HEADER + count], dtype=np.int8).astype(np.int64)
    return {"slot": slot, "size": size, "soft": soft}


# events and trace frames

EVENT_BODY = 6
EVENT_DESCRIPTOR_REJECTED = 1
EVENT_PART2_REFUSED = 2
TRACE_HEADER = 8
TRACE_FRAME_WORDS = 256


def event_body(code, carrier, reason, slot):
    if code not in (EVENT_DESCRIPTOR_REJECTED, EVENT_PART2_REFUSED) or not 0 <= reason <= 15:
        raise FrameError("bad event code or reason")
    return struct.pack(">BBBBH", code, carrier & 3, reason, 0, slot & 0xFFFF)


def parse_event_body(body):
    code, carrier, reason, reserved, slot = struct.unpack(">BBBBH", bytes(body[:EVENT_BODY]))
    if code not in (EVENT_DESCRIPTOR_REJECTED, EVENT_PART2_REFUSED) or reserved or carrier > 3:
        raise FrameError("bad event")
    return {"code": code, "carrier": carrier, "reason": reason, "slot": slot}


def trace_bodies(capture, point, words):
    # one frame per 256 words, each with the capture number, its first word's index and the capture length
    words = [w & 0xFFFFFFFF for w in words]
    if not 1 <= len(words) <= 4096:
        raise FrameError("a capture holds 1 to 4,096 words")
    bodies = []
    for first in range(0, len(words), TRACE_FRAME_WORDS):
        chunk = words[first:first + TRACE_FRAME_WORDS]
        last = first + TRACE_FRAME_WORDS >= len(words)
        header = struct.pack(">HHHBB", capture & 0xFFFF, first, len(words), point, int(last))
        bodies.append(header + b"".join(struct.pack(">I", w) for w in chunk))
    return bodies


# ethernet

def ethernet_frame(payload, destination=IMAGE_MAC, source=HOST_MAC):
    payload = bytes(payload)
    payload += bytes(max(0, ETH_MIN_PAYLOAD - len(payload)))
    frame = bytes(destination) + bytes(source) + struct.pack(">H", ETHERTYPE) + payload
    return frame + struct.pack("<I", ethernet_fcs(frame))


def parse_ethernet(frame):
    frame = bytes(frame)
    if len(frame) < 64:
        raise FrameError("runt Ethernet frame")
    if struct.unpack("<I", frame[-4:])[0] != ethernet_fcs(frame[:-4]):
        raise FrameError("bad FCS")
    if struct.unpack(">H", frame[12:14])[0] != ETHERTYPE:
        raise FrameError("wrong EtherType")
    return {"destination": frame[:6], "source": frame[6:12], "payload": frame[14:-4]}


def idle_bytes(count):
    return bytes([IDLE] * count)


def stripe(frame, lanes=4):
    frame = bytes(frame)
    if len(frame) % lanes:
        raise FrameError("frame is not a whole number of words")
    return [frame[lane::lanes] for lane in range(lanes)]
