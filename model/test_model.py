# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from idu_model import (  # noqa: E402
    CLASS_A, CLASS_B, CLASS_F, CLASS_I, CLASS_LB, CLASS_LI, CLASS_M, FORMAT_KINDS, FrameValues, IduModel,
    KIND_FR, KIND_GR, KIND_NONE, KIND_PR, Operation, WindowBundle, decode_operation, form_group,
    make_bundle, predecode, rename_fr, rename_gr, rename_pr, syllable_format,
)


def syllable(major, field1=0, field2=0, field3=0, field4=0, qp=0, extra=0):
    return (qp | field1 << 6 | field2 << 13 | field3 << 20 | field4 << 27 | major << 37) | extra


def window_bundle(template, syllables, taken=0, fault=0, slot=0, thread=0):
    words = predecode(make_bundle(template, syllables), taken, fault)
    return WindowBundle(thread, slot, words)


def ports_of(result):
    return [port for port, _ in result.operations]


ADD = syllable(0x8, 1, 2, 3)          # A-type, GR GR GR
CMP = syllable(0xC, 1, 2, 3, 4)       # A-type, PR GR GR PR
LOAD = syllable(0x4, 40, 41, 42)      # M, GR GR GR
SHIFT = syllable(0x7, 5, 6, 7)        # I, GR GR GR
FMA = syllable(0x8, 33, 34, 35, 36)   # F, FR FR FR FR
BRANCH = syllable(0x4)                # B, br.cond (type 0), no frame change
CALL = syllable(0x5)                  # B, frame change
NOP_B = syllable(0x2)


class PortAssignment(unittest.TestCase):
    def test_a_type_with_both_i_ports_taken(self):
        # MII: add, shift, add. The second add finds both I ports taken.
        window = [window_bundle(0x00, [ADD, SHIFT, ADD])]
        base = form_group(window, 0, "base")
        self.assertEqual(ports_of(base), [4, 5])
        self.assertTrue(base.split)
        self.assertEqual((base.done, base.next_start), (0, 2))
        final = form_group(window, 0, "final")
        self.assertEqual(ports_of(final), [4, 5, 0])
        self.assertFalse(final.split)
        self.assertEqual((final.done, final.next_start), (1, 0))

    def test_a_type_takes_lowest_free_m_port(self):
        # MMI + MMI: load, add, add / load, add, shift
        window = [window_bundle(0x08, [LOAD, ADD, ADD]), window_bundle(0x09, [LOAD, ADD, SHIFT])]
        base = form_group(window, 0, "base")
        self.assertEqual(ports_of(base), [0, 4, 5, 1])
        self.assertTrue(base.split)
        self.assertEqual((base.done, base.next_start), (1, 1))
        final = form_group(window, 0, "final")
        self.assertEqual(ports_of(final), [0, 4, 5, 1, 2])
        self.assertTrue(final.split)
        self.assertEqual((final.done, final.next_start), (1, 2))

    def test_full_window_on_every_kind(self):
        # MFI + MMB fills six ports of four kinds
        window = [window_bundle(0x0C, [LOAD, FMA, SHIFT]), window_bundle(0x19, [LOAD, LOAD, BRANCH])]
        for revision in ("base", "final"):
            result = form_group(window, 0, revision)
            self.assertEqual(ports_of(result), [0, 6, 4, 1, 2, 8])
            self.assertEqual((result.done, result.next_start, result.split), (2, 0, False))

    def test_branch_ports_run_out(self):
        # BBB + MBB: the fifth B finds no port
        window = [window_bundle(0x16, [NOP_B, NOP_B, NOP_B]), window_bundle(0x12, [LOAD, NOP_B, NOP_B])]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [8, 9, 10, 0])
        self.assertEqual(result.split_at, (1, 1, CLASS_B))
        self.assertEqual((result.done, result.next_start), (1, 1))

    def test_long_pairs(self):
        # MLX with movl takes an I port, with brl a B port, each as one operation
        movl = syllable(0x6, 50)
        brl = syllable(0xC)
        window = [window_bundle(0x04, [LOAD, 0x155, movl]), window_bundle(0x05, [ADD, 0x2AA, brl])]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [0, 4, 5, 8])
        pair = result.operations[1][1]
        self.assertEqual((pair.op_class, pair.position, pair.syllable, pair.extension),
                         (CLASS_LI, 1, movl, 0x155))
        self.assertEqual(result.operations[3][1].op_class, CLASS_LB)
        self.assertEqual(result.done, 2)

    def test_pair_leaves_together(self):
        # Two movl pairs need three I ports with the add: the second pair splits off whole
        movl = syllable(0x6, 50)
        window = [window_bundle(0x04, [ADD, 0, movl]), window_bundle(0x05, [LOAD, 0, movl])]
        result = form_group(window, 0, "final")
        self.assertEqual(ports_of(result), [4, 5, 0])
        self.assertTrue(result.split)
        self.assertEqual((result.done, result.next_start), (1, 1))


class GroupEnd(unittest.TestCase):
    def test_stop_inside_bundle(self):
        # Template 02 stops after slot 1
        window = [window_bundle(0x02, [LOAD, SHIFT, SHIFT]), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 2)
        self.assertEqual((result.done, result.next_start, result.split), (0, 2, False))
        self.assertEqual(result.operations[-1][1].stop, 1)
        second = form_group(window, 2, "base")
        self.assertEqual(ports_of(second), [4, 0, 1, 5])
        self.assertEqual(second.done, 2)

    def test_taken_drops_rest_of_bundle(self):
        # Taken mark on slot 0 ends the group and drops slots 1 and 2
        window = [window_bundle(0x08, [LOAD, LOAD, SHIFT], taken=1), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 1)
        self.assertEqual(result.operations[0][1].taken, 1)
        self.assertEqual((result.done, result.next_start), (1, 0))

    def test_taken_on_long_pair_moves_to_x(self):
        movl = syllable(0x6, 50)
        bundle = window_bundle(0x04, [LOAD, 0, movl], taken=2)
        self.assertEqual(bundle.takens, [0, 0, 1])
        result = form_group([bundle], 0, "base")
        self.assertEqual(result.operations[1][1].taken, 1)

    def test_frame_change_ends_group(self):
        window = [window_bundle(0x10, [LOAD, SHIFT, CALL]), window_bundle(0x08, [LOAD, LOAD, SHIFT])]
        result = form_group(window, 0, "base")
        self.assertEqual(len(result.operations), 3)
        self.assertTrue(result.frame_change)
        self.assertEqual(result.done, 1)

    def test_exception_bundle(self):
        # A faulted bundle B ends the group before it, then issues alone on B0
        faulted = window_bundle(0x08, [LOAD, syllable(0x5, 9), SHIFT], fault=2, slot=7)
        window = [window_bundle(0x08, [LOAD, LOAD, SHIFT], slot=6), faulted]
        result = form_group(window, 0, "base")
        self.assertEqual(ports_of(result), [0, 1, 4])
        self.assertEqual(result.done, 1)
        alone = form_group([faulted], 0, "base")
        self.assertEqual(ports_of(alone), [8])
        operation = alone.operations[0][1]
        self.assertEqual((operation.op_class, operation.fault, operation.first, operation.last,
                          operation.syllable), (CLASS_B, 2, 1, 1, LOAD))

    def test_reserved_template(self):
        bundle = window_bundle(0x1E, [LOAD, LOAD, LOAD])
        self.assertEqual(bundle.classes, [CLASS_B] * 3)
        self.assertEqual(bundle.stops, [0, 0, 0])
        self.assertTrue(bundle.exception)

    def test_classes(self):
        bundle = window_bundle(0x08, [LOAD, ADD, CMP])
        self.assertEqual(bundle.classes, [CLASS_M, CLASS_A, CLASS_A])
        bundle = window_bundle(0x08, [syllable(0xE), syllable(0x9), syllable(0xD)])
        self.assertEqual(bundle.classes, [CLASS_A, CLASS_A, CLASS_A])
        self.assertEqual(window_bundle(0x00, [LOAD, SHIFT, SHIFT]).classes, [CLASS_M, CLASS_I, CLASS_I])
        brl_call = window_bundle(0x04, [LOAD, 0, syllable(0xD)])
        self.assertEqual((brl_call.classes[1], brl_call.frame_marks), (CLASS_LB, [0, 0, 1]))
        alloc = window_bundle(0x08, [syllable(0x1, extra=6 << 33), LOAD, SHIFT])
        self.assertEqual(alloc.frame_marks, [1, 0, 0])
        wtop = window_bundle(0x16, [syllable(0x4, extra=3 << 6), syllable(0x4, extra=1 << 6), CALL])
        self.assertEqual(wtop.frame_marks, [1, 0, 1])


class Renaming(unittest.TestCase):
    frame = FrameValues(sof=40, sol=20, sor=2, rrb_gr=5, rrb_fr=7, rrb_pr=3, bof=10)

    def test_general_registers(self):
        # Rotating region is r32 to r47; r40 rotates to r45, then the frame base adds 10
        self.assertEqual(rename_gr(5, self.frame), 5)
        self.assertEqual(rename_gr(40, self.frame), 55)
        self.assertEqual(rename_gr(47, self.frame), 46)
        self.assertEqual(rename_gr(48, self.frame), 58)
        self.assertEqual(rename_gr(50, self.frame), 60)
        self.assertEqual(rename_gr(127, self.frame), 41)

    def test_float_and_predicate_registers(self):
        self.assertEqual(rename_fr(31, self.frame), 31)
        self.assertEqual(rename_fr(100, self.frame), 107)
        self.assertEqual(rename_fr(127, self.frame), 38)
        self.assertEqual(rename_pr(10, self.frame), 10)
        self.assertEqual(rename_pr(20, self.frame), 23)
        self.assertEqual(rename_pr(63, self.frame), 18)

    def test_bases_beyond_their_ranges(self):
        # sor 15 rotates r122 to 32 + 110, past r127, and bof 90 then wraps it twice
        frame = FrameValues(sof=127, sol=0, sor=15, rrb_gr=20, rrb_fr=127, rrb_pr=63, bof=90)
        self.assertEqual(rename_gr(122, frame), 40)
        self.assertEqual(rename_gr(127, frame), 45)
        self.assertEqual(rename_gr(40, frame), 54)
        self.assertEqual(rename_fr(127, frame), 62)
        self.assertEqual(rename_fr(32, frame), 63)
        self.assertEqual(rename_pr(63, frame), 30)
        self.assertEqual(rename_pr(16, frame), 31)

        # rrb_gr at or beyond 8 sor, and bof beyond 95
        frame = FrameValues(sor=13, rrb_gr=120, bof=127)
        self.assertEqual(rename_gr(127, frame), 70)
        self.assertEqual(rename_gr(32, frame), 79)
        frame = FrameValues(sor=0, rrb_gr=127, bof=127)
        self.assertEqual(rename_gr(100, frame), 35)

        # Compare: PR GR GR PR, qp p17, r80 beyond 32 + sof
        operation = Operation(syllable=syllable(0xC, 20, 80, 3, 63, qp=17), op_class=CLASS_A,
                              position=2, thread=3, slot=45, first=1)
        value = operation.encode(self.frame, split=True, group=4097)
        self.assertEqual(value >> 160, 0)
        fields = decode_operation(value)
        self.assertEqual((fields["reg1"], fields["reg2"], fields["reg3"], fields["reg4"]), (23, 90, 3, 18))
        self.assertEqual(fields["qp"], 20)
        self.assertEqual(fields["kinds"], (KIND_PR, KIND_GR, KIND_GR, KIND_PR))
        self.assertEqual((fields["thread"], fields["slot"], fields["position"], fields["class"]), (3, 45, 2, CLASS_A))
        self.assertEqual((fields["first"], fields["last"], fields["split"], fields["group"]), (1, 0, 1, 1))
        self.assertEqual(fields["out_of_frame"], 1)

    def test_memory_float_load(self):
        # ldfpd f40, f33 = [r70] (M11), then with r72, the first register beyond 32 + sof
        operation = Operation(syllable=syllable(0x6, 40, 33, 70, extra=0x03 << 30 | 1 << 27), op_class=CLASS_M)
        fields = decode_operation(operation.encode(self.frame, split=False, group=0))
        self.assertEqual(fields["kinds"], (KIND_FR, KIND_FR, KIND_GR, KIND_NONE))
        self.assertEqual((fields["reg1"], fields["reg2"], fields["reg3"], fields["reg4"]), (47, 40, 80, 0))
        self.assertEqual(fields["out_of_frame"], 0)
        operation.syllable = syllable(0x6, 40, 33, 72, extra=0x03 << 30 | 1 << 27)
        fields = decode_operation(operation.encode(self.frame, split=False, group=0))
        self.assertEqual(fields["out_of_frame"], 1)


def x3_x6(x3, x6):
    return x3 << 33 | x6 << 27


def m_x_x6(m, x, x6):
    return m << 36 | x6 << 30 | x << 27


def multimedia(za, x2a, zb, x2c, x2b):
    return za << 36 | x2a << 34 | zb << 33 | x2c << 30 | x2b << 28


# Syllables of each row of the renaming table and of unlisted encodings, with the
# kinds, renamed fields 1 to 4 and out_of_frame under FormatDecode.frame
FORMAT_CASES = (
    # Fixed syllables
    (CLASS_M, 0x0C708046200, "M18", "FG--", (8, 45, 0, 0), 0),             # setf.sig f8 = r35
    (CLASS_M, 0x0D082144A00, "M7", "FGG-", (45, 44, 43, 0), 0),            # ldfs f40 = [r33], r34
    (CLASS_M, 0x08708064900, "M19", "GF--", (46, 55, 0, 0), 0),            # getf.sig r36 = f50
    (CLASS_M, 0x02600050000, "M21", "-F--", (0, 45, 0, 0), 0),             # chk.s f40, target
    (CLASS_F, 0x002A0A12200, "F6", "FFFP", (8, 9, 10, 27), 0),             # frcpa f8, p20 = f9, f10
    (CLASS_I, 0x0A09A80C480, "I16, I17", "P-GP", (25, 0, 50, 26), 0),      # tbit.z p18, p19 = r40, 3
    (CLASS_A, 0x12005600A00, "A5", "G-G-", (50, 0, 2, 0), 0),              # addl r40 = 0x150000, r2
    (CLASS_I, 0x00194100380, "I22, I25, I28", "G---", (14, 0, 0, 0), 0),   # mov r14 = ar.lc
    (CLASS_M, 0x0A0C2180880, "M3", "G-G-", (44, 0, 43, 0), 0),             # ld8 r34 = [r33], 64

    # M majors 0 and 1
    (CLASS_M, syllable(0, 33, extra=x3_x6(0, 0x12)), "M26", "G---", (43, 0, 0, 0), 0),
    (CLASS_M, syllable(0, 100, extra=x3_x6(0, 0x13)), "M27", "F---", (105, 0, 0, 0), 0),
    (CLASS_M, syllable(0, 60, 50, 7, extra=4 << 33), "M22", "G---", (70, 0, 0, 0), 1),
    (CLASS_M, syllable(0, 40, 50, extra=6 << 33), "M23", "F---", (45, 0, 0, 0), 0),
    (CLASS_M, syllable(1, 0, 40, 41, extra=x3_x6(0, 0x0E)), "M42, M45", "-GG-", (0, 50, 51, 0), 0),
    (CLASS_M, syllable(1, 0, 42, 43, extra=x3_x6(0, 0x0B)), "M42, M45", "-GG-", (0, 52, 53, 0), 0),
    (CLASS_M, syllable(1, 42, 0, 43, extra=x3_x6(0, 0x17)), "M39, M43, M46", "G-G-", (52, 0, 53, 0), 0),
    (CLASS_M, syllable(1, 44, 0, 66, extra=x3_x6(0, 0x25)), "M31, M33, M36", "G---", (54, 0, 0, 0), 0),
    (CLASS_M, syllable(1, 0, 45, extra=x3_x6(0, 0x2D)), "M29, M32, M35, M41", "-G--", (0, 55, 0, 0), 0),
    (CLASS_M, syllable(1, 0, 3, 46, extra=x3_x6(0, 0x31)), "M28, M40, M47", "--G-", (0, 0, 56, 0), 0),
    (CLASS_M, syllable(1, 47, 48, 49, extra=x3_x6(0, 0x39)), "M38", "GGG-", (57, 58, 59, 0), 0),
    (CLASS_M, syllable(1, 120, 50, extra=1 << 33), "M20", "-G--", (0, 60, 0, 0), 0),
    (CLASS_M, syllable(1, 0, 40, extra=3 << 33), "M21", "-F--", (0, 45, 0, 0), 0),

    # Alloc, whose r1 is held to the sof in bits 19:13
    (CLASS_M, syllable(1, 60, 30, 20, extra=6 << 33 | 2 << 27), "M34", "G---", (70, 0, 0, 0), 0),
    (CLASS_M, syllable(1, 45, 8, 4, extra=6 << 33 | 1 << 27), "M34", "G---", (55, 0, 0, 0), 1),
    (CLASS_M, syllable(1, 40, 8, 4, extra=6 << 33 | 1 << 27), "M34", "G---", (50, 0, 0, 0), 1),
    (CLASS_M, syllable(1, 39, 8, 4, extra=6 << 33 | 1 << 27), "M34", "G---", (49, 0, 0, 0), 0),

    # M majors 4 to 7
    (CLASS_M, syllable(4, 33, 0, 34, extra=m_x_x6(0, 0, 0x14)), "M1", "G-G-", (43, 0, 44, 0), 0),
    (CLASS_M, syllable(4, 35, 0, 36, extra=m_x_x6(0, 1, 0x2C)), "M1", "G-G-", (45, 0, 46, 0), 0),
    (CLASS_M, syllable(4, 37, 38, 39, extra=m_x_x6(1, 0, 0x2B)), "M2, M16", "GGG-", (47, 48, 49, 0), 0),
    (CLASS_M, syllable(4, 40, 41, 42, extra=m_x_x6(0, 1, 0x24)), "M2, M16", "GGG-", (50, 51, 52, 0), 0),
    (CLASS_M, syllable(4, 0, 43, 44, extra=m_x_x6(0, 0, 0x3B)), "M4", "-GG-", (0, 53, 54, 0), 0),
    (CLASS_M, syllable(4, 0, 45, 46, extra=m_x_x6(0, 1, 0x30)), "M4", "-GG-", (0, 55, 56, 0), 0),
    (CLASS_M, syllable(4, 47, 2, 48, extra=m_x_x6(0, 1, 0x16)), "M17", "G-G-", (57, 0, 58, 0), 0),
    (CLASS_M, syllable(5, 90, 49, 50, extra=0x34 << 30), "M5", "-GG-", (0, 59, 60, 0), 0),
    (CLASS_M, syllable(6, 96, 0, 51, extra=m_x_x6(0, 0, 0x1B)), "M6", "F-G-", (101, 0, 61, 0), 0),
    (CLASS_M, syllable(6, 0, 0, 32, extra=m_x_x6(0, 0, 0x2F)), "M13", "--G-", (0, 0, 42, 0), 0),
    (CLASS_M, syllable(6, 0, 33, 34, extra=m_x_x6(1, 0, 0x2E)), "M14", "-GG-", (0, 43, 44, 0), 0),
    (CLASS_M, syllable(6, 0, 110, 35, extra=m_x_x6(0, 0, 0x3B)), "M9", "-FG-", (0, 115, 45, 0), 0),
    (CLASS_M, syllable(6, 36, 37, 38, extra=m_x_x6(0, 1, 0x27)), "M11, M12", "FFG-", (41, 42, 48, 0), 0),
    (CLASS_M, syllable(6, 40, 41, 39, extra=m_x_x6(1, 1, 0x0D)), "M11, M12", "FFG-", (45, 46, 49, 0), 0),
    (CLASS_M, syllable(7, 60, 99, 40, extra=0x20 << 30), "M8", "F-G-", (65, 0, 50, 0), 0),
    (CLASS_M, syllable(7, 0, 99, 41, extra=0x2D << 30), "M15", "--G-", (0, 0, 51, 0), 0),
    (CLASS_M, syllable(7, 99, 61, 42, extra=0x3B << 30), "M10", "-FG-", (0, 66, 52, 0), 0),

    # I unit
    (CLASS_I, syllable(0, 43, 0, 44, extra=x3_x6(0, 0x1D)), "I29", "G-G-", (53, 0, 54, 0), 0),
    (CLASS_I, syllable(0, 45, extra=x3_x6(0, 0x33)), "I22, I25, I28", "G---", (55, 0, 0, 0), 0),
    (CLASS_I, syllable(0, 0, 46, 66, extra=x3_x6(0, 0x2A)), "I20, I21, I23, I26", "-G--", (0, 56, 0, 0), 0),
    (CLASS_I, syllable(0, 127, 47, extra=3 << 33), "I20, I21, I23, I26", "-G--", (0, 57, 0, 0), 0),
    (CLASS_I, syllable(4, 48, 49, 50), "I15", "GGG-", (58, 59, 60, 0), 0),
    (CLASS_I, syllable(5, 16, 1, 51, 17, extra=1 << 33), "I16, I17", "P-GP", (23, 0, 61, 24), 0),
    (CLASS_I, syllable(5, 56, 0, 0, 57, extra=1 << 19 | 1 << 13), "I30", "P--P", (63, 0, 0, 16), 0),
    (CLASS_I, syllable(5, 32, 0, 33, extra=2 << 33 | 10 << 27 | 5 << 14), "I11, I14", "G-G-", (42, 0, 43, 0), 0),
    (CLASS_I, syllable(5, 34, 0, 35, extra=7 << 33 | 3 << 14), "I11, I14", "G-G-", (44, 0, 45, 0), 0),
    (CLASS_I, syllable(5, 36, 37, 20, extra=3 << 33), "I12", "GG--", (46, 47, 0, 0), 0),
    (CLASS_I, syllable(5, 38, 100, 0x45, extra=3 << 33), "I13", "G---", (48, 0, 0, 0), 0),
    (CLASS_I, syllable(5, 39, 40, 41, 30, extra=6 << 33), "I10", "GGG-", (49, 50, 51, 0), 0),
    (CLASS_I, syllable(7, 42, 43, 44, extra=multimedia(0, 0, 1, 3, 3)), "I1, I2, I5, I7", "GGG-", (52, 53, 54, 0), 0),
    (CLASS_I, syllable(7, 45, 46, 47, extra=multimedia(0, 2, 0, 2, 3)), "I1, I2, I5, I7", "GGG-", (55, 56, 57, 0), 0),
    (CLASS_I, syllable(7, 48, 49, 5, extra=multimedia(0, 3, 0, 2, 2)), "I3, I4, I8", "GG--", (58, 59, 0, 0), 0),
    (CLASS_I, syllable(7, 50, 22, 51, extra=multimedia(1, 1, 0, 0, 1)), "I6, I9", "G-G-", (60, 0, 61, 0), 0),

    # A unit
    (CLASS_A, syllable(8, 33, 34, 35, extra=4 << 29 | 2 << 27), "A1, A2, A9, A10", "GGG-", (43, 44, 45, 0), 0),
    (CLASS_A, syllable(8, 36, 37, 38, extra=1 << 34), "A1, A2, A9, A10", "GGG-", (46, 47, 48, 0), 0),
    (CLASS_A, syllable(8, 39, 127, 40, extra=0xB << 29), "A3, A4", "G-G-", (49, 0, 50, 0), 0),
    (CLASS_A, syllable(8, 41, 127, 42, extra=3 << 34), "A3, A4", "G-G-", (51, 0, 52, 0), 0),
    (CLASS_A, syllable(9, 51, 0x7F, 0x7F), "A5", "G-G-", (61, 0, 3, 0), 0),
    (CLASS_A, syllable(0xC, 20, 44, 45, 21), "A6, A7", "PGGP", (27, 54, 55, 28), 0),
    (CLASS_A, syllable(0xD, 22, 0, 46, 23, extra=1 << 36), "A6, A7", "PGGP", (29, 0, 56, 30), 0),
    (CLASS_A, syllable(0xD, 24, 100, 47, 25, extra=3 << 34), "A8", "P-GP", (31, 0, 57, 32), 0),

    # F unit
    (CLASS_F, syllable(0, 32, 33, 34, 0x2C), "F8, F9", "FFF-", (37, 38, 39, 0), 0),
    (CLASS_F, syllable(1, 35, 36, 37, 0x30), "F8, F9", "FFF-", (40, 41, 42, 0), 0),
    (CLASS_F, syllable(0, 38, 39, 0, 0x1B), "F10, F11", "FF--", (43, 44, 0, 0), 0),
    (CLASS_F, syllable(1, 40, 41, 0, 0x1A), "F10", "FF--", (45, 46, 0, 0), 0),
    (CLASS_F, syllable(1, 42, 0, 43, 44, extra=1 << 36 | 1 << 33), "F7", "F-FP", (47, 0, 48, 51), 0),
    (CLASS_F, syllable(4, 16, 45, 46, 17), "F4", "PFFP", (23, 50, 51, 24), 0),
    (CLASS_F, syllable(5, 18, 47, 0x7F, 19), "F5", "PF-P", (25, 52, 0, 26), 0),
    (CLASS_F, syllable(0xE, 48, 49, 50, 51), "F1, F2, F3", "FFFF", (53, 54, 55, 56), 0),

    # Long pairs, by their X syllable
    (CLASS_LI, syllable(6, 52), "X2", "G---", (62, 0, 0, 0), 1),
    (CLASS_LI, syllable(0, 60, extra=x3_x6(0, 0x01)), None, "----", (0, 0, 0, 0), 0),
    (CLASS_LB, syllable(0xC, 40, 41, 42), None, "----", (0, 0, 0, 0), 0),

    # Encodings that the table does not list
    (CLASS_M, syllable(0, 60, 61, 62, extra=x3_x6(0, 0x01)), None, "----", (0, 0, 0, 0), 0),
    (CLASS_M, syllable(4, 60, 61, 62, extra=m_x_x6(1, 1, 0x03)), None, "----", (0, 0, 0, 0), 0),
    (CLASS_M, syllable(6, 60, 61, 62, extra=m_x_x6(0, 1, 0x0C)), None, "----", (0, 0, 0, 0), 0),
    (CLASS_I, syllable(7, 60, 61, 62, extra=multimedia(0, 0, 1, 0, 2) | 1 << 32), None, "----", (0, 0, 0, 0), 0),
    (CLASS_I, syllable(7, 60, 61, 62, extra=multimedia(0, 2, 0, 0, 0)), None, "----", (0, 0, 0, 0), 0),
    (CLASS_A, syllable(8, 60, 61, 62, extra=2 << 34 | 1 << 33), None, "----", (0, 0, 0, 0), 0),
    (CLASS_A, syllable(8, 60, 61, 62, extra=5 << 29), None, "----", (0, 0, 0, 0), 0),
    (CLASS_F, syllable(1, 60, 61, 62, 0x28), None, "----", (0, 0, 0, 0), 0),
    (CLASS_F, syllable(1, 60, 61, 62, 0x1C), None, "----", (0, 0, 0, 0), 0),
    (CLASS_B, syllable(4, 60, 61, 62), None, "----", (0, 0, 0, 0), 0),
)


class FormatDecode(unittest.TestCase):
    # With sor 0 a stacked GR moves by bof, an FR by rrb_fr and a PR by rrb_pr
    frame = FrameValues(sof=20, sol=10, sor=0, rrb_gr=0, rrb_fr=5, rrb_pr=7, bof=10)

    def test_rows(self):
        letters = "-GFP"
        for op_class, value, row, kinds, registers, out_of_frame in FORMAT_CASES:
            with self.subTest(syllable="%011x" % value, row=row):
                fields = decode_operation(Operation(syllable=value, op_class=op_class).encode(
                    self.frame, split=False, group=0))
                self.assertEqual(syllable_format(op_class, value), row)
                self.assertEqual("".join(letters[kind] for kind in fields["kinds"]), kinds)
                self.assertEqual((fields["reg1"], fields["reg2"], fields["reg3"], fields["reg4"]), registers)
                self.assertEqual(fields["out_of_frame"], out_of_frame)

    def test_every_row(self):
        rows = {row for _, _, row, _, _, _ in FORMAT_CASES}
        self.assertEqual(sorted(set(FORMAT_KINDS) - rows), [])

def idle_inputs():
    return {"rst_n": 1, "fill_valid": 0, "iss_ready": [1] * 11}


def bundle_inputs(thread, bundle, epoch=0, lane=0):
    inputs = idle_inputs()
    inputs.update({"fill_valid": 1 << lane, "fill_thread%d" % lane: thread,
                   "fill_bundle%d" % lane: bundle, "fill_epoch%d" % lane: epoch})
    return inputs


def flush_inputs(thread, epoch):
    inputs = idle_inputs()
    inputs.update({"frame_valid": 1, "frame_thread": thread, "frame_flush": 1, "frame_epoch": epoch})
    return inputs


class PortLevel(unittest.TestCase):
    def reset(self, model, cycles=3):
        for _ in range(cycles):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})

    def test_reset_and_first_fill(self):
        # rst_n low in cycles 0 to 2 (d = 3): outputs known from cycle 2, ready from 5
        model = IduModel("base")
        outputs = [model.step({"rst_n": int(cycle >= 3), "iss_ready": [1] * 11}) for cycle in range(7)]
        self.assertEqual([out["check"] for out in outputs], [0, 0, 1, 1, 1, 1, 1])
        self.assertEqual([out["fill_ready"][0] for out in outputs[2:]], [0, 0, 0, 1, 1])

    def test_latency_and_operation(self):
        # Bundle transferred in cycle 5, written in 7, cycle 0 is 8, valid in 13
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        bundle = make_bundle(0x09, [LOAD, ADD, SHIFT])
        valid_cycles = []
        for cycle in range(5, 16):
            inputs = bundle_inputs(2, bundle) if cycle == 5 else idle_inputs()
            out = model.step(inputs)
            if any(out["iss_valid"]):
                valid_cycles.append(cycle)
                loaded = [port for port in range(11) if out["iss_load"][port]]
                self.assertEqual(loaded, [0, 4, 5])
                fields = decode_operation(out["iss_op"][5])
                self.assertEqual((fields["thread"], fields["slot"], fields["position"], fields["stop"],
                                  fields["first"], fields["last"]), (2, 0, 2, 1, 0, 1))
                fields = decode_operation(out["iss_op"][0])
                self.assertEqual((fields["position"], fields["first"], fields["last"]), (0, 1, 0))
        self.assertEqual(valid_cycles, [13])

    def test_flush_discards_and_epoch(self):
        # A call makes thread 1 wait with six bundles in its window and one in the
        # buffer; the flush offered in cycle 16 drops them and two stale bundles
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        old = [make_bundle(0x11, [LOAD, SHIFT, CALL])]
        old += [make_bundle(0x09, [LOAD, LOAD, syllable(0x0, index)]) for index in range(1, 8)]
        new = make_bundle(0x19, [LOAD, LOAD, BRANCH])
        seen = []
        for cycle in range(5, 32):
            if 5 <= cycle <= 12:
                inputs = bundle_inputs(1, old[cycle - 5])
            elif cycle in (17, 18):
                inputs = bundle_inputs(1, old[1], epoch=0)
            elif cycle == 19:
                inputs = bundle_inputs(1, new, epoch=1)
            else:
                inputs = idle_inputs()
            if cycle == 16:
                inputs.update(flush_inputs(1, 1))
                self.assertEqual(len(model.window[1]), 6)
                self.assertEqual(sum(model.slot_valid[1]), 1)
            if cycle == 18:
                self.assertEqual((sum(model.slot_valid[1]), model.given[1], len(model.window[1])), (0, 0, 0))
            out = model.step(inputs)
            for port in range(11):
                if out["iss_load"][port]:
                    seen.append((cycle, decode_operation(out["iss_op"][port])))
        before = [fields for cycle, fields in seen if cycle <= 17]
        after = [(cycle, fields) for cycle, fields in seen if cycle > 17]
        self.assertEqual({fields["syllable"] for fields in before}, {LOAD, SHIFT, CALL})
        self.assertEqual({fields["syllable"] for _, fields in after}, {LOAD, BRANCH})
        self.assertEqual({fields["slot"] for _, fields in after}, {0})
        self.assertEqual(min(cycle for cycle, _ in after), 27)
        self.assertEqual(model.epoch[1], 1)
        self.assertEqual(model.group_count[1], 2)

    def test_flush_leaves_output_registers(self):
        # A held operation of thread 0 stays valid through its own flush
        model = IduModel("base")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        bundle = make_bundle(0x11, [LOAD, SHIFT, BRANCH])
        for cycle in range(5, 13):
            model.step(bundle_inputs(0, bundle) if cycle == 5 else idle_inputs())
        stalled = idle_inputs()
        stalled["iss_ready"] = [0] * 11
        out = model.step(dict(flush_inputs(0, 2), iss_ready=[0] * 11))
        self.assertEqual(out["iss_valid"][0], 1)
        for _ in range(3):
            out = model.step(stalled)
            self.assertEqual([out["iss_valid"][port] for port in (0, 4, 8)], [1, 1, 1])
        out = model.step(idle_inputs())
        self.assertEqual(model.port_valid, [0] * 11)

    def test_frame_update_timing(self):
        # The group is renamed in cycle 11; an update offered in 9 is taken in 10 and
        # applies, one offered in 10 is taken in 11 and does not
        bundle = make_bundle(0x09, [LOAD, ADD, SHIFT])
        results = {}
        for offered in (9, 10):
            model = IduModel("base")
            self.reset(model)
            model.step(idle_inputs())
            model.step(idle_inputs())
            for cycle in range(5, 14):
                inputs = bundle_inputs(0, bundle) if cycle == 5 else idle_inputs()
                if cycle == offered:
                    inputs.update({"frame_valid": 1, "frame_thread": 0, "frame_sof": 40, "frame_sor": 2,
                                   "frame_rrb_gr": 5, "frame_bof": 10})
                out = model.step(inputs)
            results[offered] = decode_operation(out["iss_op"][0])["reg1"]
        self.assertEqual(results, {9: 55, 10: 40})

    def test_config_read_and_counter_write(self):
        model = IduModel("final")
        self.reset(model)
        model.step(idle_inputs())
        model.step(idle_inputs())
        read_id = idle_inputs()
        read_id.update({"fill_valid": 1, "fill_config": 1, "fill_thread0": 3, "fill_bundle0": 0x00})
        write_scratch = dict(read_id, fill_bundle0=0x103 | (0x12345678 << 32))
        read_scratch = dict(read_id, fill_bundle0=0x03)
        responses = []
        for inputs in (read_id, write_scratch, read_scratch, idle_inputs(), idle_inputs()):
            out = model.step(inputs)
            if out["resp_valid"]:
                responses.append(out["resp_data"])
        self.assertEqual(responses, [0x49445502, 0x12345678])


def config_inputs(address, write=False, data=0, thread=0):
    inputs = idle_inputs()
    inputs.update({"fill_valid": 1, "fill_config": 1, "fill_thread0": thread,
                   "fill_bundle0": address | int(write) << 8 | data << 32})
    return inputs


class Eco1(unittest.TestCase):
    def ready_model(self, revision="eco1"):
        model = IduModel(revision)
        for _ in range(3):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})
        model.step(idle_inputs())
        model.step(idle_inputs())
        return model

    def answers(self, model, sequence):
        responses = []
        for inputs in sequence + [idle_inputs(), idle_inputs()]:
            out = model.step(inputs)
            if out["resp_valid"]:
                responses.append(out["resp_data"])
        return responses

    def test_id_and_ctrl(self):
        # Bit 4 reads back in eco1 alone, and every reset clears it
        sequence = [config_inputs(0x00), config_inputs(0x01), config_inputs(0x01, True, 0xFFFFFFFF),
                    config_inputs(0x01), config_inputs(0x01, True, 0xFFFFFFEF), config_inputs(0x01)]
        model = self.ready_model("eco1")
        self.assertEqual(self.answers(model, sequence), [0x49445503, 0x0F, 0x1F, 0x0F])
        self.assertEqual(self.answers(model, [config_inputs(0x01, True, 0x1F)]), [])
        for _ in range(2):
            model.step({"rst_n": 0, "iss_ready": [1] * 11})
        for _ in range(2):
            model.step(idle_inputs())
        self.assertEqual(self.answers(model, [config_inputs(0x01)]), [0x0F])
        final = self.ready_model("final")
        self.assertEqual(self.answers(final, sequence), [0x49445502, 0x0F, 0x0F, 0x0F])

    def test_rule_chosen_in_d0(self):
        # Thread 0 holds MII bundles of three adds. A CTRL write that transfers in cycle
        # a is performed in a+1; the group of a+1 keeps the base rule, the group of a+2
        # takes an M port.
        for transfer in range(9, 18):
            model = self.ready_model("eco1")
            rules = {}
            for cycle in range(5, 30):
                if cycle == transfer:
                    inputs = config_inputs(0x01, True, 0x1F, thread=1)
                elif cycle < 9:
                    inputs = bundle_inputs(0, make_bundle(0x00, [ADD, ADD, ADD]))
                    inputs.update({"fill_valid": 3, "fill_thread1": 0, "fill_bundle1": make_bundle(0x00, [ADD, CMP, ADD])})
                else:
                    inputs = idle_inputs()
                model.step(inputs)
                if "dispersed" in model.events:
                    ports = {port for _, _, _, port in model.events["placements"]}
                    rules[cycle] = (model.events["port_rule"], bool(ports & {0, 1, 2, 3}))
            self.assertIn(transfer + 1, rules)
            self.assertIn(transfer + 2, rules)
            for cycle, (rule, on_m) in rules.items():
                self.assertEqual(rule, "final" if cycle >= transfer + 2 else "base", (transfer, cycle))
                self.assertEqual(on_m, cycle >= transfer + 2, (transfer, cycle))

    def test_equal_to_base_and_final(self):
        # Random traffic: eco1 gives the base's outputs with bit 4 at 0, and the final's
        # once a write has set it ahead of the first bundle
        import gen_cases
        for write in (False, True):
            bench = gen_cases.Bench("eco1", "eco1", 11)
            bench.follow("final" if write else "base")
            if write:
                bench.fetch.config_queue.append((None, gen_cases.packet(0x01, True, 0x1F)))
            OutputInvariants.run_random(None, bench, gen_cases)
            groups = bench.events("placements")
            on_m = [cycle for cycle, placements in groups
                    if any(op_class == CLASS_A and port < 4 for _, _, op_class, port in placements)]
            self.assertGreater(len(groups), 300)
            self.assertEqual(bool(on_m), write)


class OutputInvariants(unittest.TestCase):
    def test_random_traffic(self):
        # Valid never falls without a transfer outside reset, a group loads in one
        # cycle, and each thread's group numbers count up by one between flushes
        import gen_cases
        bench = gen_cases.Bench("invariants", "final", 7)
        self.run_random(bench, gen_cases)
        previous = None
        expected_group = {}
        for cycle, word in enumerate(bench.lines):
            if not (word >> 338) & 1:
                previous = None
                continue
            valid = (word >> 377) & 0x7FF
            if previous is not None:
                held = previous[0] & ~previous[1]
                entry_reset = not (bench.lines[cycle - 2] & 1) if cycle >= 2 else True
                if not entry_reset:
                    self.assertEqual(valid & held, held, "valid fell without a transfer in cycle %d" % cycle)
            previous = (valid, (word >> 327) & 0x7FF)
        loaded_groups = {}
        for cycle, events in bench.history:
            group = events.get("loaded")
            if group is not None and group.operations:
                key = (group.thread, group.group)
                self.assertNotIn(key, loaded_groups)
                loaded_groups[key] = cycle
                flushed = any(thread == group.thread and expected_group.get(thread) is not None
                              and flush_cycle >= expected_group[thread][1]
                              for flush_cycle, thread in bench.flushes)
                if group.thread in expected_group and not flushed:
                    self.assertEqual(group.group, (expected_group[group.thread][0] + 1) % 4096)
                expected_group[group.thread] = (group.group, cycle)
        self.assertGreater(len(loaded_groups), 300)

    def run_random(self, bench, gen_cases):
        fetch = bench.fetch
        for thread in range(4):
            fetch.programs[thread] = gen_cases.mixed_program(bench, frame_rate=0.05, taken_rate=0.08,
                                                             fault_rate=0.02, stop_rate=0.5)
        fetch.pair_rate = 0.6
        fetch.mixed_rate = 0.5
        bench.ready_policy = gen_cases.RandomReady(bench.rng, high=0.85, sticky=0.4)
        bench.frames.flush_rate = 0.01
        bench.frames.update_rate = 0.02
        gen_cases.start(bench)
        bench.run(800)


if __name__ == "__main__":
    unittest.main()
