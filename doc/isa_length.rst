..
   ============================================================================
   isa_length.rst
   Guest instruction length rules for the predecoders
   ============================================================================

=============================================
Restharrow-IFU guest instruction lengths
=============================================

The guest ISA is an x86-64 style encoding in 64-bit mode, with instructions of
1 to 15 bytes. Each of the 32 length decoders assumes that an instruction
starts at its own window byte p and reads bytes p to p+14. This document gives
the rules by which a decoder forms the length. Byte values are hexadecimal.


1. Instruction format
=====================

An instruction is made of the following fields, in this order, and its length
is the sum of their sizes.

================  ============  ==================================================
Field             Size          Present
================  ============  ==================================================
prefixes          0 or more     legacy prefixes and REX, in any number and order
escape            0 to 3        0F, 0F 38, 0F 3A, or a VEX prefix (C5 xx or
                                C4 xx yy)
opcode            1             always
ModRM             0 or 1        by opcode class (sections 3 to 5)
SIB               0 or 1        by ModRM (section 6)
displacement      0, 1 or 4     by ModRM and SIB (section 6)
immediate         0 to 8        by opcode class and prefixes (sections 3 to 5)
================  ============  ==================================================

An encoding that is invalid, or longer than 15 bytes, has length 1
(section 7).


2. Prefixes
===========

The legacy prefixes are 26, 2E, 36, 3E, 64, 65, 66, 67, F0, F2 and F3. Any
number of them may stand before the opcode. 66 (operand size) and 67 (address
size) take effect wherever they stand among the prefixes.

The bytes 40 to 4F are REX prefixes and count in the length. Only a REX that
stands directly before the opcode, or before the 0F escape, takes effect, and
only its W bit (bit 3) affects the length. A REX followed by another prefix,
legacy or REX, is counted and otherwise ignored.

Where an opcode or escape is expected, C5 and C4 start a VEX prefix. A VEX
prefix after a 66, F2, F3, F0 or REX prefix anywhere among the prefixes is
invalid, also after a REX that is otherwise ignored. Other legacy prefixes may
precede it.


3. One-byte map
===============

A byte that is not a prefix or an escape is an opcode of the one-byte map. The
opcodes that are invalid or take a ModRM byte are listed in the following
table. Every other opcode takes no ModRM.

==========  ====================================================================
Class       Opcodes
==========  ====================================================================
invalid     06 07 0E 16 17 1E 1F 27 2F 37 3F 60 61 62 82 9A CE D4 D5 D6 EA
ModRM       00-03 08-0B 10-13 18-1B 20-23 28-2B 30-33 38-3B 63 69 6B 80 81 83
            84-8F C0 C1 C6 C7 D0-D3 D8-DF F6 F7 FE FF
==========  ====================================================================

The immediates of the one-byte map are listed in the following table. An
opcode that is not listed has no immediate. F6 and F7 have their immediate
only when ModRM.reg (bits 5:3) is 0 or 1.

======================================  ========================================
Immediate (bytes)                       Opcodes
======================================  ========================================
1                                       04 0C 14 1C 24 2C 34 3C 6A 6B 70-7F 80
                                        83 A8 B0-B7 C0 C1 C6 CD E0-E7 EB, F6
2 with 66 and no REX.W, else 4          05 0D 15 1D 25 2D 35 3D 68 69 81 A9 C7,
                                        F7
4 (relative)                            E8 E9
8 with REX.W, else 2 with 66, else 4    B8-BF
2                                       C2 CA
3                                       C8
8, or 4 with 67 (offset)                A0-A3
======================================  ========================================


4. Two-byte map
===============

An opcode after the 0F escape is in the two-byte map, unless it is 38 or 3A,
which escape to the three-byte maps. Its classes are listed in the following
table. 66 and REX.W do not change any size in this map.

=====================================  =========================================
Class                                  Opcodes
=====================================  =========================================
invalid                                04 0A 0C 0E 0F 24-27 36 39 3B-3F 7A 7B
                                       A6 A7 FF
no ModRM, no immediate                 05-09 0B 30-35 37 77 A0-A2 A8-AA C8-CF
no ModRM, 4-byte relative immediate    80-8F
ModRM and 1-byte immediate             70-73 A4 AC BA C2 C4 C5 C6
ModRM, no immediate                    every other opcode
=====================================  =========================================


5. Three-byte and VEX maps
==========================

In the three-byte maps every opcode is valid and takes a ModRM byte. Map 0F38
has no immediate, and map 0F3A has a 1-byte immediate.

The VEX prefix C5 xx is 2 bytes long and selects map 0F. The VEX prefix
C4 xx yy is 3 bytes long and selects the map by xx[4:0], as listed in the
following table.

===========  ==========
xx[4:0]      Map
===========  ==========
1            0F
2            0F38
3            0F3A
other        invalid
===========  ==========

After a VEX prefix the opcode always takes a ModRM byte, except opcode 77 in
map 0F. There is a 1-byte immediate for every opcode in map 0F3A and for
opcodes 70-73, C2, C4, C5 and C6 in map 0F, and no other immediate. Every
opcode is valid in the VEX maps.


6. ModRM, SIB and displacement
==============================

The fields of the ModRM byte are mod (bits 7:6), reg (bits 5:3) and rm (bits
2:0). The base of the SIB byte is bits 2:0. The bytes that follow ModRM are
listed in the following table. 67 does not change them in 64-bit mode.

=====  =============  =====  =============================================
mod    rm             SIB    Displacement (bytes)
=====  =============  =====  =============================================
0      4              yes    4 when SIB.base is 5, else 0
0      5              no     4
0      other          no     0
1      4              yes    1
1      other          no     1
2      4              yes    4
2      other          no     4
3      any            no     0
=====  =============  =====  =============================================


7. Invalid and over-long encodings
==================================

The following encodings have length 1, so that the next decoder takes over at
the next byte:

* an invalid opcode of the one-byte or two-byte map,
* a C4 VEX prefix with an invalid map,
* a VEX prefix after a 66, F2, F3, F0 or REX prefix,
* 15 prefix bytes with no opcode (bytes p to p+14 are all prefixes),
* an encoding whose total is over 15 bytes.

A decoder never needs a byte beyond p+14, because an encoding that reaches
further is over 15 bytes long. Positions from 32 upwards are not decoded, and
p+14 is at most 45, so the zero bytes beyond the 46 fetched never matter.

The bytes that decide the length of an encoding are its prefixes, its escape
and VEX bytes, its opcode and its ModRM and SIB bytes where it has them, as
far as they lie in bytes p to p+14. For an invalid opcode they end with the
opcode, and for a C4 VEX prefix with an invalid map they end with its map
byte. Displacement and immediate bytes never decide a length. Of a valid
encoding, all of them lie within its length. A cut window keeps an
instruction only when these bytes lie in the window's page (Restharrow-IFU
interface, section 4.4), so that a length that rests on the zeroed bytes of
the next page is never kept. The following table gives examples at the end of
a page, with the last page byte at p+1.

==================================  ==============================  ============
Bytes from p                        Bytes that decide the length    Kept
==================================  ==============================  ============
90 C4 and the next page             C4 and its map byte (xx)        the 90 only
90 06                               each opcode                     both
2E 2E and the next page             the prefixes, the opcode and    none
                                    any ModRM and SIB
==================================  ==============================  ============


8. Worked examples
==================

The following table works through some encodings.

==================================  ==============================================  ======
Bytes                               Fields                                          Length
==================================  ==============================================  ======
66 0F 1F 84 00 00 00 00 00          prefix 66, escape 0F, opcode 1F, ModRM 84       9
                                    (mod 2, rm 4), SIB 00, 4-byte displacement
0F 1F 44 00 00                      escape 0F, opcode 1F, ModRM 44 (mod 1, rm 4),   5
                                    SIB 00, 1-byte displacement
48 B8 and 8 bytes                   REX.W, opcode B8, 8-byte immediate              10
66 B8 34 12                         prefix 66, opcode B8, 2-byte immediate          4
48 66 B8 34 12                      REX (ignored, since a prefix follows), prefix   5
                                    66, opcode B8, 2-byte immediate
66 48 C7 C0 and 4 bytes             prefix 66, REX.W, opcode C7, ModRM C0, 4-byte   8
                                    immediate (REX.W wins over 66)
F6 C0 12                            opcode F6, ModRM C0 (reg 0), 1-byte immediate   3
F6 D0                               opcode F6, ModRM D0 (reg 2), no immediate       2
67 A0 and 4 bytes                   prefix 67, opcode A0, 4-byte offset             6
A0 and 8 bytes                      opcode A0, 8-byte offset                        9
0F 84 and 4 bytes                   escape 0F, opcode 84, 4-byte relative           6
C4 E2 79 18 05 and 4 bytes          VEX C4 (E2[4:0] is 2, map 0F38), opcode 18,     9
                                    ModRM 05 (mod 0, rm 5), 4-byte displacement
C5 F8 77                            VEX C5 (map 0F), opcode 77, no ModRM            3
66 C5 F9 6F C1                      VEX after 66, invalid                           1
06                                  invalid opcode                                  1
66 (8 times) 81 84 00 and 6 bytes   8 prefixes, opcode 81, ModRM, SIB, 4-byte       1
                                    displacement, 2-byte immediate, 17 bytes
==================================  ==============================================  ======

The first two rows are cases R5 and R6 of the Restharrow-IFU design review.
With the 9-byte NOP starting at window byte 30, decoder 30 reads bytes 30 to 44
and finds length 9, so the carry into the next window is 30 + 9 - 32 = 7. The
5-byte NOP at bytes 25 to 29 of a window at page offset 4069 crosses the page
end after byte 26, which is the cut example of the Restharrow-IFU interface,
section 4.4.
