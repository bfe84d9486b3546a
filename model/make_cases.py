#!/usr/bin/env python3
"""Write the directed frame cases of tests/cases/."""

import struct
import sys
import zlib
from pathlib import Path

FLAG_EVENT = 0x01
FLAG_BAD_FCS = 0x02
FLAG_CFG_ACCEPTED = 0x04
FLAG_RESIDENCE_40NS = 0x08

CK_NONE = 0
CK_UPDATE = 1
CK_ZERO = 2

DST = bytes.fromhex("011b19000000")
SRC = bytes.fromhex("020000a1b2c3")
DST_PEER = bytes.fromhex("0180c200000e")
IP4_SRC = bytes([10, 1, 2, 3])
IP4_DST = bytes([224, 0, 1, 129])
IP6_SRC = bytes.fromhex("fe800000000000000000000000000001")
IP6_DST = bytes.fromhex("ff0e0000000000000000000000000181")

PTP_LENGTH = {0x0: 44, 0x1: 44, 0x2: 54, 0x3: 54, 0x4: 44, 0x8: 44, 0xB: 64, 0xC: 44}


class Frame:
    def __init__(self, name, data, flags=0, cf_offset=0, ck_offset=0, ck_mode=CK_NONE):
        self.name = name
        self.data = data
        self.flags = flags
        self.cf_offset = cf_offset
        self.ck_offset = ck_offset
        self.ck_mode = ck_mode


def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ptp_message(message_type, correction, sequence=1, version=0x02, sdo_nibble=0):
    length = PTP_LENGTH.get(message_type, 44)
    header = struct.pack(
        ">BBHBBHqI10sHBb",
        (sdo_nibble << 4) | message_type,
        version,
        length,
        0,
        0,
        0,
        correction,
        0,
        bytes.fromhex("0011223344556677") + b"\x00\x01",
        sequence,
        0,
        -3,
    )
    body = bytes((0x40 + i) & 0xFF for i in range(length - len(header)))
    return header + body


def udp_datagram(payload, pseudo, dst_port=319, src_port=319, checksum=None):
    length = 8 + len(payload)
    datagram = struct.pack(">HHHH", src_port, dst_port, length, 0) + payload
    if checksum is None:
        checksum = 0xFFFF - ones_sum(pseudo + struct.pack(">BBH", 0, 17, length) + datagram)
        if checksum == 0:
            checksum = 0xFFFF
    return datagram[:6] + struct.pack(">H", checksum) + datagram[8:]


def ipv4_packet(payload, protocol=17, options=b"", flags_offset=0, pseudo_payload=None):
    ihl = 5 + len(options) // 4
    total = 4 * ihl + len(payload)
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, 0, total, 0x1234, flags_offset, 1, protocol, 0, IP4_SRC, IP4_DST)
    header += options
    checksum = 0xFFFF - ones_sum(header)
    return header[:10] + struct.pack(">H", checksum) + header[12:] + payload


def ipv6_packet(payload, next_header=17):
    return struct.pack(">IHBB16s16s", 0x60000000, len(payload), next_header, 1, IP6_SRC, IP6_DST) + payload


def ethernet(ethertype, payload, tags=(), dst=DST, minimum=True):
    frame = dst + SRC
    for tpid, vid in tags:
        frame += struct.pack(">HH", tpid, vid)
    frame += struct.pack(">H", ethertype) + payload
    if minimum and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame


def with_fcs(frame, bad=False):
    fcs = zlib.crc32(frame) & 0xFFFFFFFF
    if bad:
        fcs ^= 0x00010000
    return frame + struct.pack("<I", fcs)


def header_offset(tags):
    return 14 + 4 * len(tags)


def l2_case(name, message_type, tags=(), correction=0x123456789A, event=True, version=0x02, sdo_nibble=0,
            bad=False):
    message = ptp_message(message_type, correction, version=version, sdo_nibble=sdo_nibble)
    frame = with_fcs(ethernet(0x88F7, message, tags), bad)
    flags = (FLAG_EVENT if event else 0) | (FLAG_BAD_FCS if bad else 0)
    cf = header_offset(tags) + 8 if event else 0
    return Frame(name, frame, flags, cf, 0, CK_NONE)


def ipv4_case(name, message_type=0, tags=(), correction=0x0000000100000000, event=True, options=b"",
              dst_port=319, src_port=319, flags_offset=0, protocol=17, checksum=None, bad=False, extra=0):
    message = ptp_message(message_type, correction) + bytes(extra)
    datagram = udp_datagram(message, IP4_SRC + IP4_DST, dst_port, src_port, checksum)
    packet = ipv4_packet(datagram, protocol, options, flags_offset)
    frame = with_fcs(ethernet(0x0800, packet, tags), bad)
    flags = (FLAG_EVENT if event else 0) | (FLAG_BAD_FCS if bad else 0)
    if not event:
        return Frame(name, frame, flags)
    udp = header_offset(tags) + 20 + len(options)
    zero = struct.unpack(">H", datagram[6:8])[0] == 0
    return Frame(name, frame, flags, udp + 16, udp + 6, CK_ZERO if zero else CK_UPDATE)


def ipv6_case(name, message_type=0, tags=(), correction=-0x20000, event=True, next_header=17, checksum=None,
              bad=False):
    message = ptp_message(message_type, correction)
    datagram = udp_datagram(message, IP6_SRC + IP6_DST, 319, 319, checksum)
    frame = with_fcs(ethernet(0x86DD, ipv6_packet(datagram, next_header), tags), bad)
    flags = (FLAG_EVENT if event else 0) | (FLAG_BAD_FCS if bad else 0)
    if not event:
        return Frame(name, frame, flags)
    udp = header_offset(tags) + 40
    return Frame(name, frame, flags, udp + 16, udp + 6, CK_UPDATE)


def truncated(name, case, keep, event):
    """Cut a frame to keep bytes before the FCS and give it a good FCS again."""
    frame = with_fcs(case.data[:keep])
    if event:
        return Frame(name, frame, FLAG_EVENT, case.cf_offset, case.ck_offset, case.ck_mode)
    return Frame(name, frame, 0)


def header_cases():
    vlan1 = ((0x8100, 0x0064),)
    vlan2 = ((0x88A8, 0x00C8), (0x8100, 0x0064))
    vlan3 = ((0x88A8, 0x00C8), (0x8100, 0x0064), (0x8100, 0x0065))
    cases = [
        l2_case("l2_sync", 0x0),
        l2_case("l2_delay_req", 0x1, correction=-1),
        l2_case("l2_pdelay_req", 0x2, correction=0),
        l2_case("l2_pdelay_resp", 0x3, correction=0x7FFFFFFFFFFF0000),
        l2_case("l2_follow_up", 0x8, event=False),
        l2_case("l2_announce", 0xB, event=False),
        l2_case("l2_type4", 0x4, event=False),
        l2_case("l2_vlan1_sync", 0x0, vlan1),
        l2_case("l2_vlan2_delay_req", 0x1, vlan2, correction=0xFFFFFFFFFFFF),
        l2_case("l2_vlan3_sync", 0x0, vlan3, event=False),
        l2_case("l2_version1", 0x0, event=False, version=0x01),
        l2_case("l2_minor_version1", 0x0, version=0x12),
        l2_case("l2_sdo_nibble", 0x1, sdo_nibble=0x1),
        ipv4_case("ipv4_sync"),
        ipv4_case("ipv4_vlan1_delay_req", 1, vlan1),
        ipv4_case("ipv4_vlan2_pdelay_resp", 3, vlan2, correction=-0x7FFF),
        ipv4_case("ipv4_options4", 0, options=bytes([0x94, 0x04, 0x00, 0x00])),
        ipv4_case("ipv4_options40_vlan2", 2, vlan2, options=bytes([0x01] * 39 + [0x00])),
        ipv4_case("ipv4_ihl4", 0, event=False, options=b""),
        ipv4_case("ipv4_general_port", 0, event=False, dst_port=320),
        ipv4_case("ipv4_source_port_only", 0, event=False, dst_port=320, src_port=319),
        ipv4_case("ipv4_more_fragments", 0, event=False, flags_offset=0x2000),
        ipv4_case("ipv4_fragment_offset", 0, event=False, flags_offset=0x0010),
        ipv4_case("ipv4_dont_fragment", 0, flags_offset=0x4000),
        ipv4_case("ipv4_tcp", 0, event=False, protocol=6),
        ipv4_case("ipv4_zero_checksum", 0, checksum=0x0000),
        ipv6_case("ipv6_sync"),
        ipv6_case("ipv6_vlan1_delay_req", 1, vlan1),
        ipv6_case("ipv6_vlan2_pdelay_req", 2, vlan2, correction=0x0102030405060708),
        ipv6_case("ipv6_hop_by_hop", 0, event=False, next_header=0),
        ipv6_case("ipv6_zero_checksum", 0, checksum=0x0000),
        l2_case("l2_sync_bad_fcs", 0x0, bad=True),
        ipv4_case("ipv4_sync_bad_fcs", 0, vlan1, bad=True),
        ipv4_case("ipv4_tcp_bad_fcs", 0, event=False, protocol=6, bad=True),
    ]

    # Give IHL 4 its header length by hand
    for index, case in enumerate(cases):
        if case.name == "ipv4_ihl4":
            data = bytearray(case.data[:-4])
            data[14] = 0x44
            cases[index] = Frame(case.name, with_fcs(bytes(data)), 0)

    # Cut frames at the end of the correctionField and one byte short of it
    l2_full = l2_case("l2_sync", 0x0)
    ipv4_full = ipv4_case("ipv4_sync")
    ipv6_full = ipv6_case("ipv6_vlan1_sync", 0, vlan1)
    cases += [
        truncated("l2_cut_after_correction", l2_full, l2_full.cf_offset + 8, True),
        truncated("l2_cut_in_correction", l2_full, l2_full.cf_offset + 7, False),
        truncated("ipv4_cut_after_correction", ipv4_full, ipv4_full.cf_offset + 8, True),
        truncated("ipv4_cut_in_correction", ipv4_full, ipv4_full.cf_offset + 7, False),
        truncated("ipv4_cut_in_udp_header", ipv4_full, ipv4_full.ck_offset, False),
        truncated("ipv6_cut_in_correction", ipv6_full, ipv6_full.cf_offset + 3, False),
        truncated("l2_cut_in_ethertype", l2_full, 13, False),
    ]

    # Give 40 ns of residence to a checksum of 0x0028 and a zero correctionField
    dr14_v6 = ipv6_case("ipv6_checksum_0028", 0, correction=0, checksum=0x0028)
    dr14_v6.flags |= FLAG_RESIDENCE_40NS
    dr14_v4 = ipv4_case("ipv4_checksum_0028", 1, correction=0, checksum=0x0028)
    dr14_v4.flags |= FLAG_RESIDENCE_40NS
    cases += [dr14_v6, dr14_v4]

    cases += [
        Frame("arp", with_fcs(ethernet(0x0806, bytes(28)))),
        Frame("runt", with_fcs(DST + SRC + b"\x88\xf7\x00\x02")),
    ]
    return cases


def cfg_frame(opcode, entries, count=None, sequence=0x5A, bad=False, pad=True, tags=()):
    payload = struct.pack(">BBBB", opcode, len(entries) if count is None else count, 0, sequence)
    for address, data in entries:
        payload += struct.pack(">HHI", address, 0, data)
    frame = DST + SRC
    for tpid, vid in tags:
        frame += struct.pack(">HH", tpid, vid)
    frame += b"\x88\xb5" + payload
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    return with_fcs(frame, bad)


def config_cases():
    return [
        Frame("cfg_bad_opcode", cfg_frame(0x03, [(0x020, 0x11)])),
        Frame("cfg_write_count0", cfg_frame(0x01, [(0x024, 0x22)], count=0)),
        Frame("cfg_read_count6", cfg_frame(0x02, [(0x000, 0)] * 6)),
        Frame("cfg_write_past_fcs", with_fcs(cfg_frame(0x01, [(0x028, 0x33)] * 5, pad=False)[:56])),
        Frame("cfg_read_count5_past_fcs", cfg_frame(0x02, [(0x000, 0)] * 4, count=5, pad=False)),
        Frame("cfg_write_bad_fcs", cfg_frame(0x01, [(0x024, 0xDEAD), (0x004, 0x0)], bad=True), FLAG_BAD_FCS),
        Frame("cfg_read_bad_fcs", cfg_frame(0x02, [(0x000, 0), (0x004, 0)], bad=True),
              FLAG_BAD_FCS | FLAG_CFG_ACCEPTED),
        Frame("cfg_read_tagged", cfg_frame(0x02, [(0x000, 0)], tags=((0x8100, 1),))),
        Frame("cfg_read_exact_fit", cfg_frame(0x02, [(0x000, 0), (0x004, 0), (0x00C, 0), (0x100, 0), (0x006, 0)],
                                              pad=False), FLAG_CFG_ACCEPTED),
    ]


def workload_cases():
    tcp = ipv4_packet(bytes(26), protocol=6)
    udp_other = udp_datagram(bytes(18), IP4_SRC + IP4_DST, 5000, 5000)
    long_payload = bytes((i * 7) & 0xFF for i in range(1482))

    # Carry every byte value as data, the control codes included
    every_byte = bytes(range(256)) + bytes(range(255, -1, -1))[:34]
    return [
        l2_case("l2_sync", 0x0),
        ipv4_case("ipv4_sync"),
        ipv6_case("ipv6_sync"),
        l2_case("l2_pdelay_req", 0x2, correction=0x10000),
        ipv4_case("ipv4_vlan1_delay_req", 1, ((0x8100, 0x0010),)),
        Frame("ipv4_tcp", with_fcs(ethernet(0x0800, tcp))),
        Frame("ipv4_udp_other", with_fcs(ethernet(0x0800, ipv4_packet(udp_other)))),
        l2_case("l2_follow_up", 0x8, event=False),
        Frame("ipv4_every_byte", with_fcs(ethernet(0x0800, ipv4_packet(every_byte, protocol=6)))),
        Frame("ipv4_long", with_fcs(ethernet(0x0800, ipv4_packet(long_payload, protocol=6)))),
    ]


def write_cases(path, cases):
    lines = ["// Generated by model/make_cases.py, do not edit",
             "// Record: length (2 bytes), flags, correctionField offset, checksum offset, checksum mode, frame"]
    for case in cases:
        length = len(case.data)
        lines.append(f"// {case.name}")
        header = [length >> 8, length & 0xFF, case.flags, case.cf_offset, case.ck_offset, case.ck_mode]
        lines.append(" ".join(f"{b:02x}" for b in header))
        for i in range(0, length, 16):
            lines.append(" ".join(f"{b:02x}" for b in case.data[i:i + 16]))
    lines.append("// end")
    lines.append("00 00")
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(cases)} cases to {path}")


def main():
    root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    root.mkdir(parents=True, exist_ok=True)
    write_cases(root / "headers.hex", header_cases())
    write_cases(root / "config.hex", config_cases())
    write_cases(root / "workload.hex", workload_cases())
    return 0


if __name__ == "__main__":
    sys.exit(main())
