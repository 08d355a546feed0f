#!/usr/bin/env python3
# ============================================================================
# ifu_model.py
# Reference model and guest code generator
# ============================================================================

import os
import random
import sys

# ----------------------------------------------------------------------------
# Guest ISA length rules
# ----------------------------------------------------------------------------

LEGACY_PREFIXES = {0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65, 0x66, 0x67, 0xF0, 0xF2, 0xF3}


def byte_set(*items):
    result = set()
    for item in items:
        if isinstance(item, tuple):
            result.update(range(item[0], item[1] + 1))
        else:
            result.add(item)
    return frozenset(result)


ONE_BYTE_INVALID = byte_set(0x06, 0x07, 0x0E, 0x16, 0x17, 0x1E, 0x1F, 0x27, 0x2F, 0x37,
                            0x3F, 0x60, 0x61, 0x62, 0x82, 0x9A, 0xCE, 0xD4, 0xD5, 0xD6,
                            0xEA)
ONE_BYTE_MODRM = byte_set((0x00, 0x03), (0x08, 0x0B), (0x10, 0x13), (0x18, 0x1B),
                          (0x20, 0x23), (0x28, 0x2B), (0x30, 0x33), (0x38, 0x3B),
                          0x63, 0x69, 0x6B, 0x80, 0x81, 0x83, (0x84, 0x8F), 0xC0,
                          0xC1, 0xC6, 0xC7, (0xD0, 0xD3), (0xD8, 0xDF), 0xF6, 0xF7,
                          0xFE, 0xFF)
ONE_BYTE_IMM8 = byte_set(0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B,
                         (0x70, 0x7F), 0x80, 0x83, 0xA8, (0xB0, 0xB7), 0xC0, 0xC1,
                         0xC6, 0xCD, (0xE0, 0xE7), 0xEB)
ONE_BYTE_IMMZ = byte_set(0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69,
                         0x81, 0xA9, 0xC7)

TWO_BYTE_INVALID = byte_set(0x04, 0x0A, 0x0C, 0x0E, 0x0F, (0x24, 0x27), 0x36, 0x39,
                            (0x3B, 0x3F), 0x7A, 0x7B, 0xA6, 0xA7, 0xFF)
TWO_BYTE_NO_MODRM = byte_set((0x05, 0x09), 0x0B, (0x30, 0x35), 0x37, 0x77,
                             (0x80, 0x8F), (0xA0, 0xA2), (0xA8, 0xAA), (0xC8, 0xCF))
TWO_BYTE_IMM8 = byte_set((0x70, 0x73), 0xA4, 0xAC, 0xBA, 0xC2, 0xC4, 0xC5, 0xC6)

VEX_MAP1_IMM8 = byte_set((0x70, 0x73), 0xC2, 0xC4, 0xC5, 0xC6)

MAX_LENGTH = 15


class OverLong(Exception):
    pass


def instruction_length(window):
    """Length (1..15) and invalid flag of the instruction at window[0]."""
    data = list(window[:MAX_LENGTH]) + [0] * (MAX_LENGTH - len(window))

    def at(index):
        if index >= MAX_LENGTH:
            raise OverLong
        return data[index]

    operand_size = False
    address_size = False
    rex_active = False
    rex_w = False
    vex_blocked = False
    index = 0

    # prefixes
    while index < MAX_LENGTH and (data[index] in LEGACY_PREFIXES or 0x40 <= data[index] <= 0x4F):
        value = data[index]
        if 0x40 <= value <= 0x4F:
            rex_active = True
            rex_w = bool(value & 0x08)
            vex_blocked = True
        else:
            rex_active = False
            if value == 0x66:
                operand_size = True
            if value == 0x67:
                address_size = True
            if value in (0x66, 0xF2, 0xF3, 0xF0):
                vex_blocked = True
        index += 1
    if index == MAX_LENGTH:
        return 1, True
    wide = rex_active and rex_w

    try:
        opcode = at(index)
        index += 1
        modrm = False
        immediate = 0
        reg_dependent = None

        if opcode == 0x0F:
            second = at(index)
            index += 1
            if second == 0x38:
                at(index)
                index += 1
                modrm = True
            elif second == 0x3A:
                at(index)
                index += 1
                modrm = True
                immediate = 1
            else:
                if second in TWO_BYTE_INVALID:
                    return 1, True
                if second in TWO_BYTE_NO_MODRM:
                    if 0x80 <= second <= 0x8F:
                        immediate = 4
                else:
                    modrm = True
                    if second in TWO_BYTE_IMM8:
                        immediate = 1
        elif opcode in (0xC4, 0xC5):
            if vex_blocked:
                return 1, True
            if opcode == 0xC5:
                at(index)
                index += 1
                vex_map = 1
            else:
                vex_map = at(index) & 0x1F
                at(index + 1)
                index += 2
                if vex_map not in (1, 2, 3):
                    return 1, True
            vex_opcode = at(index)
            index += 1
            modrm = not (vex_map == 1 and vex_opcode == 0x77)
            if vex_map == 3 or (vex_map == 1 and vex_opcode in VEX_MAP1_IMM8):
                immediate = 1
        else:
            if opcode in ONE_BYTE_INVALID:
                return 1, True
            modrm = opcode in ONE_BYTE_MODRM
            if opcode in ONE_BYTE_IMM8:
                immediate = 1
            elif opcode in ONE_BYTE_IMMZ:
                immediate = 4 if wide or not operand_size else 2
            elif opcode in (0xE8, 0xE9):
                immediate = 4
            elif 0xB8 <= opcode <= 0xBF:
                immediate = 8 if wide else (2 if operand_size else 4)
            elif opcode in (0xC2, 0xCA):
                immediate = 2
            elif opcode == 0xC8:
                immediate = 3
            elif 0xA0 <= opcode <= 0xA3:
                immediate = 4 if address_size else 8
            elif opcode in (0xF6, 0xF7):
                reg_dependent = opcode

        if modrm:
            value = at(index)
            index += 1
            mod = value >> 6
            reg = (value >> 3) & 7
            rm = value & 7
            if reg_dependent is not None and reg in (0, 1):
                if reg_dependent == 0xF6:
                    immediate = 1
                else:
                    immediate = 4 if wide or not operand_size else 2
            if mod != 3:
                base = None
                if rm == 4:
                    base = at(index) & 7
                    index += 1
                if mod == 2 or (mod == 0 and rm == 5) or (mod == 0 and rm == 4 and base == 5):
                    index += 4
                elif mod == 1:
                    index += 1
        index += immediate
    except OverLong:
        return 1, True
    if index > MAX_LENGTH:
        return 1, True
    return index, False


# ----------------------------------------------------------------------------
# Boundary marking and cut
# ----------------------------------------------------------------------------

WINDOW_BYTES = 32
FETCH_BYTES = 46


def window_lengths(fetched):
    """Lengths at positions 0..31 of a 46-byte fetch."""
    padded = list(fetched) + [0] * (FETCH_BYTES - len(fetched))
    return [instruction_length(padded[p:p + MAX_LENGTH])[0] for p in range(WINDOW_BYTES)]


def mark_boundaries(lengths, entry):
    """Start positions from the entry offset, and the carry into the next window."""
    starts = []
    position = entry
    while position < WINDOW_BYTES:
        starts.append(position)
        position += lengths[position]
    return starts, position - WINDOW_BYTES


def boundary_mask(starts):
    mask = 0
    for position in starts:
        mask |= 1 << position
    return mask


def decide_end(data, position):
    """Window position just past the bytes that decide the length at position.

    These are the prefixes, escape and VEX bytes, opcode, ModRM and SIB.
    Displacements and immediates never decide a length.
    """
    def at(index):
        return data[index] if index < min(len(data), FETCH_BYTES) else 0

    def sib(modrm):
        return int(modrm >> 6 != 3 and modrm & 7 == 4)

    # prefixes
    start = position
    while start < position + MAX_LENGTH and (at(start) in LEGACY_PREFIXES or 0x40 <= at(start) <= 0x4F):
        start += 1
    if start == position + MAX_LENGTH:
        return position + MAX_LENGTH

    # opcode forms
    opcode = at(start)
    if opcode == 0xC4:
        vex_map = at(start + 1) & 0x1F
        if vex_map not in (1, 2, 3):
            end = start + 2
        else:
            modrm = int(vex_map != 1 or at(start + 3) != 0x77)
            end = start + 4 + modrm + (sib(at(start + 4)) if modrm else 0)
    elif opcode == 0xC5:
        modrm = int(at(start + 2) != 0x77)
        end = start + 3 + modrm + (sib(at(start + 3)) if modrm else 0)
    elif opcode == 0x0F and at(start + 1) in (0x38, 0x3A):
        end = start + 4 + sib(at(start + 3))
    elif opcode == 0x0F:
        second = at(start + 1)
        if second in TWO_BYTE_INVALID:
            end = start + 2
        else:
            modrm = int(second not in TWO_BYTE_NO_MODRM)
            end = start + 2 + modrm + (sib(at(start + 2)) if modrm else 0)
    elif opcode in ONE_BYTE_INVALID:
        end = start + 1
    else:
        modrm = int(opcode in ONE_BYTE_MODRM)
        end = start + 1 + modrm + (sib(at(start + 1)) if modrm else 0)
    return min(end, position + MAX_LENGTH)


def cut_decision(fetched, entry, page_bytes):
    """Stage 7 handling of a window whose stitch failed.

    Returns (action, kept starts, restart offset): action is 'carried' when
    the carried instruction ends past the page, 'record' when no instruction
    is kept, 'cut_end' when the last kept instruction ends at the page end
    and 'cut' otherwise.

    A start is kept while its instruction and the bytes that decide its
    length lie in the page. An invalid or over-long encoding can have length
    1 and still be decided by a zeroed byte of the next page.
    """
    zeroed = [value if index < page_bytes else 0 for index, value in enumerate(fetched)]
    lengths = window_lengths(zeroed)
    if entry > page_bytes:
        return "carried", [], None
    starts, _ = mark_boundaries(lengths, entry)
    kept = []
    for p in starts:
        if p + lengths[p] > page_bytes or decide_end(zeroed, p) > page_bytes:
            break
        kept.append(p)
    if not kept:
        return "record", [], entry
    last_end = kept[-1] + lengths[kept[-1]]
    if last_end == page_bytes:
        return "cut_end", kept, last_end
    return "cut", kept, last_end


# ----------------------------------------------------------------------------
# Stitch decision
# ----------------------------------------------------------------------------

def stitch_decision(page_offset, second_hit, second_stale, second_tlb_version, table_version_second,
                    version_check_disable=0):
    """Stage 4 result of a window at page offset A[11:0]: (cut, page_bytes, version_second).

    second_* is the micro-TLB result for VPN(A)+1 and table_version_second the
    16-bit table version of its page. version_check_disable is the bit in the
    window's stage-4 cycle (Registers.version_check_disable).
    """
    crossing = page_offset > 4096 - FETCH_BYTES
    versions_match = (table_version_second & 0xFFF) == second_tlb_version
    stitch_ok = bool(second_hit) and not second_stale and (versions_match or bool(version_check_disable))
    page_bytes = 4096 - page_offset if crossing else FETCH_BYTES
    version_second = table_version_second if crossing and second_hit else 0
    return crossing and not stitch_ok, page_bytes, version_second


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

IDENT_BASE = 0x5249_0100

REGISTER_NAMES = {
    0x0000: "IDENT",
    0x0004: "CONTROL",
    0x0008: "STATUS",
    0x0010: "WINDOWS",
    0x0014: "MISSES",
    0x0018: "RESTARTS",
    0x001C: "SNOOPS",
    0x0020: "PARITY_ERRORS",
    0x0030: "STITCH_CONTROL",
}
READ_ONLY = {"IDENT", "STATUS"}
WRITE_MASKS = {"CONTROL": 0x3, "STITCH_CONTROL": 0x1}


class Registers:
    """The register block, with accesses placed at numbered clk edges.

    Edge T ends cycle T. Counter events and the STATUS inputs come from the
    caller, which sets values directly.
    """

    def __init__(self, trace_depth=6):
        self.trace_depth = trace_depth
        self.reset()

    def reset(self, edge=-1):
        self.values = {name: 0 for name in REGISTER_NAMES.values()}
        self.values["IDENT"] = IDENT_BASE + self.trace_depth
        self.stitch_writes = [(edge, 0)]

    def access(self, write, address, data=0, edge=0):
        """(error, read data) of an access performed at the given edge."""
        name = REGISTER_NAMES.get(address)
        if name is None or (write and name in READ_ONLY):
            return True, 0
        if not write:
            return False, self.values[name]
        self.values[name] = data & WRITE_MASKS.get(name, 0xFFFF_FFFF)
        if name == "STITCH_CONTROL":
            self.stitch_writes.append((edge, self.values[name]))
        return False, 0

    def version_check_disable(self, cycle):
        """The bit as the stitch decision sees it in the given cycle.

        A write at edge T counts from cycle T+1. A window dropped by a hold or
        fetched again after a wait is decided again, so the caller passes the
        cycle in which that window last reaches stage 4.
        """
        value = 0
        for edge, written in self.stitch_writes:
            if edge < cycle:
                value = written
        return value


# ----------------------------------------------------------------------------
# Page-version hash
# ----------------------------------------------------------------------------

def page_hash(physical_page):
    return (physical_page & 0x3FF) ^ ((physical_page >> 10) & 0x3FF) ^ ((physical_page >> 20) & 0x7F)


# ----------------------------------------------------------------------------
# Guest code generator
# ----------------------------------------------------------------------------

PAGE_BYTES = 4096
PAGES = 16
IMAGE_BYTES = PAGE_BYTES * PAGES
SEED = 0x5248

NOP9 = [0x66, 0x0F, 0x1F, 0x84, 0x00, 0x00, 0x00, 0x00, 0x00]
NOP5 = [0x0F, 0x1F, 0x44, 0x00, 0x00]

# Long NOP placed near the end of each page: (page, encoding, page offset)
PAGE_END_NOPS = [
    (0, NOP9, 4087),    # ends at the page end
    (1, NOP5, 4094),    # bytes 25..29 of a window at 4069
    (2, NOP9, 4083),
    (3, NOP5, 4091),    # ends at the page end
    (4, NOP9, 4090),
    (5, NOP9, 4087),    # ends at the page end, next page unmapped
    (6, NOP5, 4080),
    (7, NOP9, 4094),
    (8, NOP5, 4095),
    (9, NOP9, 4088),
    (10, NOP5, 4092),
    (11, NOP9, 4086),
    (12, NOP5, 4093),
    (13, NOP9, 4089),
    (14, NOP5, 4085),
    (15, NOP9, 4087),   # ends at the image end
]

REX_BYTES = list(range(0x40, 0x50))
SEGMENT_PREFIXES = [0x26, 0x2E, 0x36, 0x3E, 0x64, 0x65]


def random_modrm(rng, register=None, memory=None):
    mod = rng.choice([0, 0, 1, 1, 2, 3, 3]) if memory is None else rng.choice([0, 1, 2])
    reg = rng.randrange(8) if register is None else register
    rm = rng.randrange(8)
    out = [(mod << 6) | (reg << 3) | rm]
    if mod != 3:
        base = None
        if rm == 4:
            sib = rng.randrange(256)
            if rng.random() < 0.3:
                sib = (sib & 0xF8) | 5
            base = sib & 7
            out.append(sib)
        if mod == 2 or (mod == 0 and rm == 5) or (mod == 0 and rm == 4 and base == 5):
            out += [rng.randrange(256) for _ in range(4)]
        elif mod == 1:
            out.append(rng.randrange(256))
    return out


def random_bytes(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def random_prefixes(rng):
    out = []
    for _ in range(rng.choice([0, 0, 0, 0, 1, 1, 2, 3])):
        out.append(rng.choice(SEGMENT_PREFIXES + [0x66, 0x66, 0x67, 0xF0, 0xF2, 0xF3]))
    if rng.random() < 0.1:
        out.insert(rng.randrange(len(out) + 1), rng.choice(REX_BYTES))
    return out


def one_byte_instruction(rng):
    prefixes = random_prefixes(rng)
    if rng.random() < 0.3:
        prefixes.append(rng.choice(REX_BYTES))
    while True:
        opcode = rng.randrange(256)
        if opcode in ONE_BYTE_INVALID or opcode in (0x0F, 0xC4, 0xC5):
            continue
        if opcode in LEGACY_PREFIXES or 0x40 <= opcode <= 0x4F:
            continue
        break
    body = [opcode]
    if opcode in ONE_BYTE_MODRM:
        body += random_modrm(rng)
    return prefixes + body


def two_byte_instruction(rng):
    prefixes = random_prefixes(rng)
    if rng.random() < 0.3:
        prefixes.append(rng.choice(REX_BYTES))
    kind = rng.random()
    if kind < 0.15:
        return prefixes + [0x0F, 0x38, rng.randrange(256)] + random_modrm(rng)
    if kind < 0.3:
        return prefixes + [0x0F, 0x3A, rng.randrange(256)] + random_modrm(rng) + [rng.randrange(256)]
    while True:
        second = rng.randrange(256)
        if second in TWO_BYTE_INVALID or second in (0x38, 0x3A):
            continue
        break
    body = [0x0F, second]
    if second not in TWO_BYTE_NO_MODRM:
        body += random_modrm(rng)
    return prefixes + body


def vex_instruction(rng):
    prefixes = [rng.choice(SEGMENT_PREFIXES + [0x67])] if rng.random() < 0.1 else []
    if rng.random() < 0.4:
        opcode = rng.choice([0x77, 0x58, 0x70, 0xC6, 0x10, 0x28])
        return prefixes + [0xC5, rng.randrange(256), opcode] + ([] if opcode == 0x77 else random_modrm(rng))
    vex_map = rng.choice([1, 2, 3])
    first = (rng.randrange(8) << 5) | vex_map
    body = [0xC4, first, rng.randrange(256), rng.randrange(256)]
    if not (vex_map == 1 and body[3] == 0x77):
        body += random_modrm(rng)
    if vex_map == 3 or (vex_map == 1 and body[3] in VEX_MAP1_IMM8):
        body.append(rng.randrange(256))
    return prefixes + body


def immediate_instruction(rng):
    form = rng.choice(["mov_wide", "mov", "mov16", "imm32", "imm16", "rel32", "jcc", "moffs",
                       "moffs32", "ret", "enter", "test8", "test32", "test_reg", "group1",
                       "nop9", "nop5"])
    rex_w = rng.choice([0x48, 0x49, 0x4C, 0x4D])
    if form == "mov_wide":
        return [rex_w, 0xB8 + rng.randrange(8)] + random_bytes(rng, 8)
    if form == "mov":
        return [0xB8 + rng.randrange(8)] + random_bytes(rng, 4)
    if form == "mov16":
        return [0x66, 0xB8 + rng.randrange(8)] + random_bytes(rng, 2)
    if form == "imm32":
        opcode = rng.choice([0x05, 0x0D, 0x25, 0x3D, 0x68, 0xA9])
        prefixes = rng.choice([[], [rex_w], [0x66, rex_w]])
        return prefixes + [opcode] + random_bytes(rng, 4)
    if form == "imm16":
        opcode = rng.choice([0x05, 0x15, 0x2D, 0x35, 0x68])
        prefixes = rng.choice([[0x66], [rex_w, 0x66], [0x66, 0x40]])
        return prefixes + [opcode] + random_bytes(rng, 2)
    if form == "rel32":
        return [rng.choice([0xE8, 0xE9])] + random_bytes(rng, 4)
    if form == "jcc":
        return [0x0F, 0x80 + rng.randrange(16)] + random_bytes(rng, 4)
    if form == "moffs":
        return [0xA0 + rng.randrange(4)] + random_bytes(rng, 8)
    if form == "moffs32":
        return [0x67, 0xA0 + rng.randrange(4)] + random_bytes(rng, 4)
    if form == "ret":
        return [rng.choice([0xC2, 0xCA])] + random_bytes(rng, 2)
    if form == "enter":
        return [0xC8] + random_bytes(rng, 3)
    if form == "test8":
        return [0xF6] + random_modrm(rng, register=rng.choice([0, 1])) + [rng.randrange(256)]
    if form == "test32":
        prefixes = rng.choice([[], [0x66], [rex_w], [0x66, rex_w]])
        size = 2 if prefixes == [0x66] else 4
        return prefixes + [0xF7] + random_modrm(rng, register=rng.choice([0, 1])) + random_bytes(rng, size)
    if form == "test_reg":
        return [rng.choice([0xF6, 0xF7])] + random_modrm(rng, register=rng.randrange(2, 8))
    if form == "group1":
        opcode = rng.choice([0x80, 0x81, 0x83, 0xC7, 0x69, 0x6B, 0xC0, 0xC6])
        size = 4 if opcode in (0x81, 0xC7, 0x69) else 1
        return [opcode] + random_modrm(rng, memory=True) + random_bytes(rng, size)
    if form == "nop9":
        return list(NOP9)
    return list(NOP5)


def invalid_sequence(rng):
    form = rng.choice(["opcode", "prefixed", "two_byte", "vex_map", "vex_prefix",
                       "vex_rex", "over_long", "prefixes_only"])
    if form == "opcode":
        return [rng.choice(sorted(ONE_BYTE_INVALID))]
    if form == "prefixed":
        return [0x66, 0xF3, rng.choice(sorted(ONE_BYTE_INVALID))]
    if form == "two_byte":
        return [0x0F, rng.choice(sorted(TWO_BYTE_INVALID)), 0x90]
    if form == "vex_map":
        return [0xC4, rng.choice([0xE0, 0xE4, 0xFF, 0x1C]), 0x90, 0x90, 0x90]
    if form == "vex_prefix":
        return [rng.choice([0x66, 0xF2, 0xF3, 0xF0]), 0xC5, 0xF8, 0x77]
    if form == "vex_rex":
        return [0x48, 0xC5, 0xF8, 0x77]
    if form == "over_long":
        count = rng.randrange(10, 15)
        return [rng.choice(SEGMENT_PREFIXES)] * count + [0x8B, 0x84, 0x24] + random_bytes(rng, 4)
    return [0x66] * 15 + [0x90]


def self_contained(unit):
    """True when the start chain through unit ends exactly at its end, whatever follows."""
    for fill in (0x00, 0xFF, 0x66, 0x0F, 0xC4, 0x81):
        padded = unit + [fill] * MAX_LENGTH
        position = 0
        while position < len(unit):
            position += instruction_length(padded[position:position + MAX_LENGTH])[0]
        if position != len(unit):
            return False
    return True


def random_unit(rng):
    choice = rng.random()
    if choice < 0.40:
        unit = one_byte_instruction(rng)
    elif choice < 0.62:
        unit = two_byte_instruction(rng)
    elif choice < 0.74:
        unit = vex_instruction(rng)
    elif choice < 0.98:
        unit = immediate_instruction(rng)
    else:
        unit = invalid_sequence(rng)
    return unit


def generate_image(seed=SEED):
    rng = random.Random(seed)
    image = []
    targets = {page * PAGE_BYTES + offset: list(code) for page, code, offset in PAGE_END_NOPS}
    target_positions = sorted(targets)
    while len(image) < IMAGE_BYTES:
        upcoming = next((t for t in target_positions if t >= len(image)), None)
        if upcoming is not None and len(image) == upcoming:
            image += targets[upcoming]
            continue
        room = None if upcoming is None else upcoming - len(image)
        unit = random_unit(rng)
        if not self_contained(unit):
            continue
        if room is not None and len(unit) > room:
            if room <= 3:
                image += [0x90] * room
            continue
        image += unit
    return image[:IMAGE_BYTES]


def image_lengths(image):
    padded = list(image) + [0] * MAX_LENGTH
    return [instruction_length(padded[i:i + MAX_LENGTH]) for i in range(len(image))]


def write_files(directory):
    image = generate_image()
    lengths = image_lengths(image)
    with open(os.path.join(directory, "guest_code.hex"), "w") as handle:
        handle.write("// generated by model/ifu_model.py generate: 16 pages of guest code\n")
        for value in image:
            handle.write(f"{value:02x}\n")
    with open(os.path.join(directory, "guest_length.hex"), "w") as handle:
        handle.write("// generated by model/ifu_model.py generate: bits 3:0 length, bit 4 invalid\n")
        for length, invalid in lengths:
            handle.write(f"{(int(invalid) << 4) | length:02x}\n")
    return image, lengths


def image_statistics(image, lengths):
    """Counts of instruction forms on the start chain from byte 0."""
    counts = {"instructions": 0, "invalid": 0, "vex": 0, "two_byte": 0, "three_byte": 0,
              "rex": 0, "prefixed": 0, "crossing_page": 0}
    position = 0
    while position < len(image):
        length, invalid = lengths[position]
        counts["instructions"] += 1
        counts["invalid"] += int(invalid)
        head = image[position:position + length]
        body = [b for b in head if b not in LEGACY_PREFIXES and not 0x40 <= b <= 0x4F] or [0]
        counts["prefixed"] += int(head[0] in LEGACY_PREFIXES)
        counts["rex"] += int(any(0x40 <= b <= 0x4F for b in head[:1]))
        counts["vex"] += int(body[0] in (0xC4, 0xC5) and not invalid)
        counts["two_byte"] += int(body[0] == 0x0F)
        counts["three_byte"] += int(body[0] == 0x0F and len(body) > 1 and body[1] in (0x38, 0x3A))
        if (position // PAGE_BYTES) != ((position + length - 1) // PAGE_BYTES):
            counts["crossing_page"] += 1
        position += length
    return counts


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Encodings checked by hand against the length rules: (bytes, length, invalid)
HAND_CHECKED = [
    ("90", 1, False),
    ("66 0F 1F 84 00 00 00 00 00", 9, False),
    ("0F 1F 44 00 00", 5, False),
    ("48 B8 11 22 33 44 55 66 77 88", 10, False),
    ("66 B8 34 12", 4, False),
    ("B8 78 56 34 12", 5, False),
    ("66 48 B8 11 22 33 44 55 66 77 88", 11, False),
    ("E8 00 00 00 00", 5, False),
    ("66 E9 00 00 00 00", 6, False),
    ("0F 84 10 00 00 00", 6, False),
    ("EB FE", 2, False),
    ("C4 E2 79 18 05 00 00 00 00", 9, False),
    ("C5 F8 77", 3, False),
    ("C5 F9 70 C1 1B", 5, False),
    ("C4 E3 79 0F C1 04", 6, False),
    ("C4 E1 F9 7E C0", 5, False),
    ("C4 E4 79 18 C0", 1, True),
    ("66 C5 F8 77", 1, True),
    ("4C C5 F8 77", 1, True),
    ("26 C5 F8 77", 4, False),
    ("8B 04 25 00 00 00 00", 7, False),
    ("8B 44 24 08", 4, False),
    ("8B 84 24 00 01 00 00", 7, False),
    ("8B 05 00 00 00 00", 6, False),
    ("8B 04 0D 00 00 00 00", 7, False),
    ("8B 04 08", 3, False),
    ("8B 04 8D 00 00 00 00", 7, False),
    ("8B 40 08", 3, False),
    ("8B C1", 2, False),
    ("F6 C0 01", 3, False),
    ("F6 C8 01", 3, False),
    ("F6 D0", 2, False),
    ("F7 C0 01 00 00 00", 6, False),
    ("66 F7 C0 01 00", 5, False),
    ("48 F7 C0 01 00 00 00", 7, False),
    ("F7 D8", 2, False),
    ("66 48 05 01 00 00 00", 7, False),
    ("48 66 05 01 00", 5, False),
    ("66 05 01 00", 4, False),
    ("69 C0 00 01 00 00", 6, False),
    ("6B C0 08", 3, False),
    ("81 7C 24 08 00 00 00 00", 8, False),
    ("C7 84 24 00 01 00 00 00 00 00 00", 11, False),
    ("06", 1, True),
    ("62 00", 1, True),
    ("0F 0B", 2, False),
    ("0F 05", 2, False),
    ("0F A2", 2, False),
    ("0F AF C1", 3, False),
    ("0F BA E0 03", 4, False),
    ("0F 38 00 C1", 4, False),
    ("0F 3A 0F C1 08", 5, False),
    ("0F FF", 1, True),
    ("0F 0F C1 00", 1, True),
    ("66 66 66 66 66 66 66 66 66 66 66 66 66 66 66", 1, True),
    ("66 66 66 66 66 66 66 66 66 66 66 66 66 66 05 01 00", 1, True),
    ("26 26 26 26 26 26 26 26 26 26 26 26 66 05 01 00", 1, True),
    ("26 26 26 26 26 26 26 26 26 26 26 66 05 01 00", 15, False),
    ("A1 00 00 00 00 00 00 00 00", 9, False),
    ("67 A1 00 00 00 00", 6, False),
    ("C2 08 00", 3, False),
    ("CA 08 00", 3, False),
    ("C8 10 00 00", 4, False),
    ("C3", 1, False),
    ("41 50", 2, False),
    ("F0 48 0F B1 0A", 5, False),
    ("F3 48 A5", 3, False),
    ("67 8B 04 24", 4, False),
    ("CD 80", 2, False),
    ("E4 60", 2, False),
    ("D8 C1", 2, False),
    ("6A 01", 2, False),
    ("68 00 00 00 00", 5, False),
    ("A8 01", 2, False),
    ("B0 01", 2, False),
    ("70 00", 2, False),
    ("0F 70 C1 00", 4, False),
    ("0F C6 C1 00", 4, False),
    ("0F 77", 2, False),
    ("0F C8", 2, False),
    ("0F 31", 2, False),
    ("8F C0", 2, False),
    ("FE C0", 2, False),
    ("FF D0", 2, False),
]


def self_test():
    results = []

    def check(condition, message):
        results.append(condition)
        if not condition:
            print(f"FAIL {message}")

    for text, length, invalid in HAND_CHECKED:
        encoding = [int(token, 16) for token in text.split()]
        got = instruction_length(encoding + [0x90] * MAX_LENGTH)
        check(got == (length, invalid),
              f"{text}: got length {got[0]} invalid {int(got[1])}, expected {length} {int(invalid)}")

    # boundary marking: 9-byte NOP at bytes 30..38 carries 7
    fetched = [0x90] * 30 + NOP9 + [0x90] * 7
    starts, carry = mark_boundaries(window_lengths(fetched), 0)
    check(starts == list(range(31)) and carry == 7, f"boundary marking: starts {starts}, carry {carry}")
    starts, carry = mark_boundaries(window_lengths(fetched), 5)
    check(starts[0] == 5 and carry == 7, f"entry offset 5: starts {starts[:3]}, carry {carry}")

    # cut at page offset 4069 with the 5-byte NOP at bytes 25..29
    fetched = [0x90] * 25 + NOP5 + [0x90] * 16
    action, kept, restart = cut_decision(fetched, 0, 27)
    check(action == "cut" and kept == list(range(25)) and restart == 25, f"cut at 4069: {action} {restart}")
    action, kept, restart = cut_decision(fetched, 0, 30)
    check(action == "cut_end" and restart == 30, f"cut at the page end: {action} {restart}")
    action, kept, restart = cut_decision(fetched, 9, 5)
    check(action == "carried", f"carried instruction past the page: {action}")
    fetched = NOP9 + [0x90] * 37
    action, kept, restart = cut_decision(fetched, 0, 7)
    check(action == "record" and restart == 0, f"crossing instruction at the entry: {action} {restart}")

    # C4 at page offset 4095, its map byte in the next page
    vex = [0xC4, 0xE2, 0x79, 0x18, 0x05, 0x11, 0x22, 0x33, 0x44]
    fetched = [0x90] * 25 + vex + [0x90] * 12
    action, kept, restart = cut_decision(fetched, 0, 26)
    check(action == "cut" and kept == list(range(25)) and restart == 25, f"VEX at the page end: {action} {restart}")
    fetched = vex + [0x90] * 37
    action, kept, restart = cut_decision(fetched, 0, 1)
    check(action == "record" and restart == 0, f"VEX window at 4095: {action} {restart}")
    starts, _ = mark_boundaries(window_lengths(fetched), 0)
    check(starts[:2] == [0, 9], f"stitched VEX window: starts {starts[:3]}")

    # 14 prefixes from page offset 4082, the opcode in the next page
    fetched = [0x90] * 12 + [0x2E] * 14 + [0x90] * 20
    action, kept, restart = cut_decision(fetched, 0, 26)
    check(action == "cut" and kept == list(range(12)) and restart == 12, f"prefixes at the page end: {action} {restart}")
    fetched = [0x2E] * 14 + [0x90] * 32
    action, kept, restart = cut_decision(fetched, 0, 14)
    check(action == "record" and restart == 0, f"prefix window at 4082: {action} {restart}")
    starts, _ = mark_boundaries(window_lengths(fetched), 0)
    check(starts[:2] == [0, 15], f"stitched prefix window: starts {starts[:3]}")

    # stitch decision, bit at 0 as in release 1.1
    for hit in (0, 1):
        for stale in (0, 1):
            for table_version in (0x0005, 0x1005, 0x0006):
                cut, page_bytes, version_second = stitch_decision(4069, hit, stale, 0x005, table_version)
                expected = not (hit and not stale and (table_version & 0xFFF) == 0x005)
                check(cut == expected and page_bytes == 27 and version_second == (table_version if hit else 0),
                      f"stitch at 4069, hit {hit} stale {stale} version {table_version:04x}: cut {cut}")
    check(stitch_decision(4050, 0, 0, 0, 0) == (False, FETCH_BYTES, 0), "window inside its page at 4050")
    check(stitch_decision(4051, 0, 0, 0, 0) == (True, 45, 0), "first crossing window at 4051")
    check(stitch_decision(4095, 1, 0, 0x0A, 0x0B)[:2] == (True, 1), "last crossing window at 4095")

    # stitch decision, version check disabled
    check(stitch_decision(4069, 1, 0, 0x005, 0x0006, 1) == (False, 27, 0x0006), "bypass of a version mismatch")
    check(stitch_decision(4069, 1, 1, 0x005, 0x0005, 1)[0], "stale entry with the bypass")
    check(stitch_decision(4069, 0, 0, 0x005, 0x0005, 1)[0], "micro-TLB miss with the bypass")

    # registers
    registers = Registers()
    check(registers.access(False, 0x0000) == (False, 0x5249_0106), "IDENT at depth 6")
    check(registers.access(False, 0x0030) == (False, 0), "STITCH_CONTROL after reset")
    check(registers.access(True, 0x0030, 0xFFFF_FFFF, edge=100) == (False, 0), "STITCH_CONTROL write")
    check(registers.access(False, 0x0030, edge=110) == (False, 1), "STITCH_CONTROL read-back")
    for address in (0x000C, 0x0024, 0x0028, 0x002C, 0x0031, 0x0032, 0x0033, 0x0034, 0x0040, 0x8030):
        check(registers.access(False, address) == (True, 0), f"read of unmapped {address:04x}")
        check(registers.access(True, address, 0, edge=120) == (True, 0), f"write of unmapped {address:04x}")
    check(registers.access(True, 0x0008, 0) == (True, 0), "write to STATUS")
    check(registers.access(False, 0x0030) == (False, 1), "refused writes left STITCH_CONTROL alone")
    registers.access(True, 0x0030, 0xFFFF_FFFE, edge=200)
    check(registers.access(False, 0x0030) == (False, 0), "STITCH_CONTROL bits 31:1 ignored")

    # the bit by stage-4 cycle: a write at edge 100 counts from cycle 101
    check([registers.version_check_disable(cycle) for cycle in (100, 101, 200, 201)] == [0, 1, 1, 0],
          "version_check_disable around its writes")

    # a hold drops the window in stage 4 in cycle 100, and its replay reaches stage 4 in cycle 105
    dropped = stitch_decision(4069, 1, 0, 0x005, 0x0006, registers.version_check_disable(100))
    replayed = stitch_decision(4069, 1, 0, 0x005, 0x0006, registers.version_check_disable(105))
    check(dropped[0] and not replayed[0], "replayed window decided again with the new bit")

    # rst_n clears the bit
    registers.access(True, 0x0030, 1, edge=300)
    registers.reset(edge=400)
    check(registers.version_check_disable(401) == 0 and registers.access(False, 0x0030) == (False, 0),
          "STITCH_CONTROL after rst_n")

    # page-version hash
    for page, expected in ((0x0000000, 0x000), (0x0000401, 0x000), (0x7F00000, 0x07F),
                           (0x00FFC00, 0x3FF), (0x4C1A123, 0x107)):
        check(page_hash(page) == expected, f"hash of {page:07x}: {page_hash(page):03x}, expected {expected:03x}")

    # generated image
    image = generate_image()
    lengths = image_lengths(image)
    check(len(image) == IMAGE_BYTES, f"image size {len(image)}")
    chain = set()
    position = 0
    while position < len(image):
        chain.add(position)
        position += lengths[position][0]
    for page, code, offset in PAGE_END_NOPS:
        start = page * PAGE_BYTES + offset
        check(image[start:start + len(code)] == code[:IMAGE_BYTES - start] and start in chain,
              f"long NOP of page {page} at offset {offset}")
    counts = image_statistics(image, lengths)
    for key in ("invalid", "vex", "two_byte", "three_byte", "rex", "prefixed", "crossing_page"):
        check(counts[key] > 0, f"no {key} instructions in the image")

    failures = results.count(False)
    print(f"{len(results) - failures} passed, {failures} failed")
    return failures == 0


def main(arguments):
    command = arguments[1] if len(arguments) > 1 else "test"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if command == "generate":
        directory = arguments[2] if len(arguments) > 2 else os.path.join(root, "tests", "cases")
        os.makedirs(directory, exist_ok=True)
        image, lengths = write_files(directory)
        counts = image_statistics(image, lengths)
        print(" ".join(f"{key}={value}" for key, value in counts.items()))
        return 0
    if command == "test":
        return 0 if self_test() else 1
    print("usage: ifu_model.py generate [DIRECTORY] | test")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
