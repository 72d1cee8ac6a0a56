# Levice-IDU reference model

THREADS = 4
SLOTS = 64
BANKS = 8
QUEUE_ENTRIES = 8
WINDOW_QUEUE = 6
GROUP_WRAP = 4096

PORT_NAMES = ("m0", "m1", "m2", "m3", "i0", "i1", "f0", "f1", "b0", "b1", "b2")
PORTS = len(PORT_NAMES)
M_PORTS = (0, 1, 2, 3)
I_PORTS = (4, 5)
F_PORTS = (6, 7)
B_PORTS = (8, 9, 10)

CLASS_M, CLASS_I, CLASS_A, CLASS_F, CLASS_B, CLASS_LI, CLASS_LB, CLASS_X = range(8)
CLASS_NAMES = ("M", "I", "A", "F", "B", "LI", "LB", "X")

KIND_NONE, KIND_GR, KIND_FR, KIND_PR = range(4)

A_TYPE_MAJORS = (0x8, 0x9, 0xC, 0xD, 0xE)

CONFIG_ADDRESSES = {
    "ID": 0x00, "CTRL": 0x01, "INJECT": 0x02, "SCRATCH": 0x03,
    "BUNDLES0": 0x08, "BUNDLES1": 0x09, "BUNDLES2": 0x0A, "BUNDLES3": 0x0B,
    "PARITY_ERRORS": 0x0C, "SPLITS": 0x0D, "STALLS": 0x0E,
    "FRAME0": 0x10, "FRAME1": 0x11, "FRAME2": 0x12, "FRAME3": 0x13,
    "ROTATION0": 0x14, "ROTATION1": 0x15, "ROTATION2": 0x16, "ROTATION3": 0x17,
}
ID_VALUES = {"base": 0x49445501, "final": 0x49445502, "eco1": 0x49445503}
REVISIONS = tuple(ID_VALUES)
CTRL_A_ON_M = 0x10
MASK32 = 0xFFFFFFFF

# Template table: slot unit types and the slots followed by a stop
TEMPLATES = {
    0x00: ("MII", ()), 0x01: ("MII", (2,)),
    0x02: ("MII", (1,)), 0x03: ("MII", (1, 2)),
    0x04: ("MLX", ()), 0x05: ("MLX", (2,)),
    0x08: ("MMI", ()), 0x09: ("MMI", (2,)),
    0x0A: ("MMI", (0,)), 0x0B: ("MMI", (0, 2)),
    0x0C: ("MFI", ()), 0x0D: ("MFI", (2,)),
    0x0E: ("MMF", ()), 0x0F: ("MMF", (2,)),
    0x10: ("MIB", ()), 0x11: ("MIB", (2,)),
    0x12: ("MBB", ()), 0x13: ("MBB", (2,)),
    0x16: ("BBB", ()), 0x17: ("BBB", (2,)),
    0x18: ("MMB", ()), 0x19: ("MMB", (2,)),
    0x1C: ("MFB", ()), 0x1D: ("MFB", (2,)),
}
RESERVED_TEMPLATES = (0x06, 0x07, 0x14, 0x15, 0x1A, 0x1B, 0x1E, 0x1F)


def bank_of(thread, slot):
    """Bank of a slot: skewed by two banks a thread so that threads filled in
    lockstep do not meet their own reads."""
    return (slot + 2 * thread) % BANKS


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def parity(value):
    return bin(value).count("1") & 1


def major_opcode(syllable):
    return bits(syllable, 40, 37)


def bundle_syllables(bundle):
    return [bits(bundle, 45, 5), bits(bundle, 86, 46), bits(bundle, 127, 87)]


def make_bundle(template, syllables):
    return (template & 0x1F) | (syllables[0] << 5) | (syllables[1] << 46) | (syllables[2] << 87)


# Predecode

def is_frame_change(unit, syllable):
    major = major_opcode(syllable)
    if unit == "B":
        if major in (0, 1, 5):
            return True
        return major == 4 and bits(syllable, 8, 6) in (2, 3, 6, 7)
    if unit == "M":
        return major == 1 and bits(syllable, 35, 33) == 6
    if unit == "X":
        return major == 0xD
    return False


def predecode(bundle, taken, fault):
    """Return the four 46-bit buffer words of one bundle."""
    template = bits(bundle, 4, 0)
    syllables = bundle_syllables(bundle)
    reserved = template not in TEMPLATES
    classes = [CLASS_B] * 3
    frame_marks = [0, 0, 0]
    stops = [0, 0, 0]
    takens = [0, 0, 0]

    if not reserved:
        units, stop_slots = TEMPLATES[template]
        for slot in stop_slots:
            stops[slot] = 1
        for slot, unit in enumerate(units):
            syllable = syllables[slot]
            major = major_opcode(syllable)
            if unit in "MI":
                if major in A_TYPE_MAJORS:
                    classes[slot] = CLASS_A
                else:
                    classes[slot] = CLASS_M if unit == "M" else CLASS_I
                    frame_marks[slot] = int(is_frame_change(unit, syllable))
            elif unit == "F":
                classes[slot] = CLASS_F
            elif unit == "B":
                classes[slot] = CLASS_B
                frame_marks[slot] = int(is_frame_change(unit, syllable))
            elif unit == "L":
                x_major = major_opcode(syllables[2])
                classes[slot] = CLASS_LB if x_major in (0xC, 0xD) else CLASS_LI
            else:
                classes[slot] = CLASS_X
                frame_marks[slot] = int(is_frame_change(unit, syllable))

    # Move a taken mark on the L slot to its X slot
    if taken:
        taken_slot = taken - 1
        if not reserved and TEMPLATES[template][0] == "MLX" and taken_slot == 1:
            taken_slot = 2
        takens[taken_slot] = 1

    words = []
    for slot in range(3):
        word = syllables[slot] | (classes[slot] << 41) | (frame_marks[slot] << 44)
        words.append(word | (parity(word) << 45))
    control = template
    for slot in range(3):
        control |= stops[slot] << (5 + slot)
        control |= takens[slot] << (8 + slot)
    control |= (fault & 3) << 11
    control |= int(reserved) << 13
    words.append(control | (parity(control) << 14))
    return words


class WindowBundle:
    """A bundle as it sits in a window queue after the parity check."""

    def __init__(self, thread, slot, words):
        self.thread = thread
        self.slot = slot
        self.syllables = [bits(words[k], 40, 0) for k in range(3)]
        self.classes = [bits(words[k], 43, 41) for k in range(3)]
        self.frame_marks = [bits(words[k], 44, 44) for k in range(3)]
        control = words[3]
        self.template = bits(control, 4, 0)
        self.stops = [bits(control, 5 + k, 5 + k) for k in range(3)]
        self.takens = [bits(control, 8 + k, 8 + k) for k in range(3)]
        self.fault = bits(control, 12, 11)
        self.illegal = bits(control, 13, 13)
        syllable_errors = [parity(words[k] & ((1 << 46) - 1)) for k in range(3)]
        control_error = parity(control & 0x7FFF)
        self.parity_error = int(any(syllable_errors) or control_error)

    @property
    def exception(self):
        return bool(self.illegal or self.fault or self.parity_error)


# Renaming

# Register files of fields 1 to 4 for each row of the renaming table, one letter
# a field: G general, F floating-point, P predicate, - none
FORMAT_KINDS = {
    "M26": "G---", "M27": "F---", "M22": "G---", "M23": "F---",
    "M42, M45": "-GG-", "M39, M43, M46": "G-G-", "M31, M33, M36": "G---",
    "M29, M32, M35, M41": "-G--", "M28, M40, M47": "--G-", "M38": "GGG-",
    "M20": "-G--", "M21": "-F--", "M34": "G---",
    "M1": "G-G-", "M2, M16": "GGG-", "M4": "-GG-", "M17": "G-G-", "M19": "GF--",
    "M3": "G-G-", "M5": "-GG-",
    "M6": "F-G-", "M7": "FGG-", "M13": "--G-", "M14": "-GG-", "M9": "-FG-",
    "M11, M12": "FFG-", "M18": "FG--",
    "M8": "F-G-", "M15": "--G-", "M10": "-FG-",
    "I29": "G-G-", "I22, I25, I28": "G---", "I20, I21, I23, I26": "-G--", "I15": "GGG-",
    "I16, I17": "P-GP", "I30": "P--P", "I11, I14": "G-G-", "I12": "GG--", "I13": "G---",
    "I10": "GGG-", "I1, I2, I5, I7": "GGG-", "I3, I4, I8": "GG--", "I6, I9": "G-G-",
    "A1, A2, A9, A10": "GGG-", "A3, A4": "G-G-", "A5": "G-G-", "A6, A7": "PGGP", "A8": "P-GP",
    "F8, F9": "FFF-", "F10, F11": "FF--", "F10": "FF--", "F6": "FFFP", "F7": "F-FP",
    "F4": "PFFP", "F5": "PF-P", "F1, F2, F3": "FFFF",
    "X2": "G---",
}
KIND_LETTERS = {"-": KIND_NONE, "G": KIND_GR, "F": KIND_FR, "P": KIND_PR}
NO_KINDS = (KIND_NONE,) * 4

INTEGER_LOADS = {*range(0x00, 0x18), 0x1B, *range(0x20, 0x2C)}
INTEGER_STORES = {*range(0x30, 0x38), 0x3B}
FLOAT_LOADS = {*range(0x00, 0x10), 0x1B, *range(0x20, 0x28)}
FLOAT_STORES = {*range(0x30, 0x34), 0x3B}
FLOAT_PAIR_LOADS = {0x01, 0x02, 0x03, 0x05, 0x06, 0x07, 0x09, 0x0A, 0x0B, 0x0D, 0x0E, 0x0F,
                    0x21, 0x22, 0x23, 0x25, 0x26, 0x27}
LINE_PREFETCHES = {*range(0x2C, 0x30)}
FLOAT_TRANSFERS = {*range(0x1C, 0x20)}


def multimedia_formats():
    """I major 7 encodings with ve 0, keyed by (za, x2a, zb, x2c, x2b)."""
    rows = (
        ("I1, I2, I5, I7", (0, 0, 1),
         [(x2c, x2b) for x2c in range(4) for x2b in (1, 3)] + [(0, 0), (0, 2), (1, 0)]),
        ("I1, I2, I5, I7", (1, 0, 0), [(0, 0), (0, 2), (1, 0)]),
        ("I1, I2, I5, I7", (1, 0, 1), [(0, 0), (0, 2), (1, 0)]),
        ("I1, I2, I5, I7", (0, 2, 0), [(0, 1), (1, 0), (1, 1), (1, 2), (2, 0), (2, 2), (2, 3)]),
        ("I1, I2, I5, I7", (0, 2, 1),
         [(0, 0), (0, 2), (0, 3), (1, 0), (1, 2), (1, 3), (2, 0), (2, 2), (3, 1), (3, 3)]),
        ("I1, I2, I5, I7", (1, 2, 0), [(0, 2), (1, 0), (1, 2), (2, 0), (2, 2)]),
        ("I3, I4, I8", (0, 3, 0), [(2, 2)]),
        ("I3, I4, I8", (0, 3, 1), [(2, 2), (1, 1)]),
        ("I3, I4, I8", (1, 3, 0), [(1, 1)]),
        ("I6, I9", (0, 1, 1), [(0, 1), (0, 3), (2, 1), (3, 1)]),
        ("I6, I9", (1, 1, 0), [(0, 1), (0, 3)]),
    )
    formats = {}
    for name, sizes, extensions in rows:
        for extension in extensions:
            formats[sizes + extension] = name
    return formats


MULTIMEDIA_FORMATS = multimedia_formats()


def m_format(syllable):
    major = major_opcode(syllable)
    x3 = bits(syllable, 35, 33)
    if major == 0:
        x6 = bits(syllable, 32, 27)
        if x3 == 0:
            return {0x12: "M26", 0x13: "M27"}.get(x6)
        return {4: "M22", 5: "M22", 6: "M23", 7: "M23"}.get(x3)
    if major == 1:
        x6 = bits(syllable, 32, 27)
        if x3 != 0:
            return {1: "M20", 3: "M21", 6: "M34"}.get(x3)
        if x6 in {*range(0x00, 0x07), *range(0x09, 0x10)}:
            return "M42, M45"
        if x6 in {*range(0x10, 0x1C), 0x1E, 0x1F}:
            return "M39, M43, M46"
        if x6 in (0x21, 0x22, 0x24, 0x25):
            return "M31, M33, M36"
        if x6 in (0x29, 0x2A, 0x2C, 0x2D, 0x2E, 0x2F):
            return "M29, M32, M35, M41"
        if x6 in range(0x30, 0x35):
            return "M28, M40, M47"
        if x6 in (0x38, 0x39):
            return "M38"
        return None

    # Read m and x, which are immediate bits in majors 5 and 7
    m = bits(syllable, 36, 36)
    x = bits(syllable, 27, 27)
    x6 = bits(syllable, 35, 30)
    if major == 4:
        if x == 0:
            if x6 in INTEGER_LOADS:
                return "M2, M16" if m else "M1"
            if x6 in INTEGER_STORES and m == 0:
                return "M4"
            return None
        if m == 1:
            return None
        if x6 in (0x28, 0x2C):
            return "M1"
        if x6 in {*range(0x00, 0x0C), 0x20, 0x24}:
            return "M2, M16"
        if x6 in (0x30, 0x34):
            return "M4"
        if x6 in (0x12, 0x13, 0x16, 0x17):
            return "M17"
        if x6 in FLOAT_TRANSFERS:
            return "M19"
        return None
    if major == 5:
        if x6 in INTEGER_LOADS:
            return "M3"
        if x6 in INTEGER_STORES:
            return "M5"
        return None
    if major == 6:
        if x == 0:
            if x6 in FLOAT_LOADS:
                return "M7" if m else "M6"
            if x6 in LINE_PREFETCHES:
                return "M14" if m else "M13"
            if x6 in FLOAT_STORES and m == 0:
                return "M9"
            return None
        if x6 in FLOAT_PAIR_LOADS:
            return "M11, M12"
        if x6 in FLOAT_TRANSFERS and m == 0:
            return "M18"
        return None
    if major == 7:
        if x6 in FLOAT_LOADS:
            return "M8"
        if x6 in LINE_PREFETCHES:
            return "M15"
        if x6 in FLOAT_STORES:
            return "M10"
    return None


def i_format(syllable):
    major = major_opcode(syllable)
    if major == 0:
        x3 = bits(syllable, 35, 33)
        x6 = bits(syllable, 32, 27)
        if x3 in (1, 3, 7) or (x3 == 0 and x6 == 0x2A):
            return "I20, I21, I23, I26"
        if x3 != 0:
            return None
        if x6 in (0x10, 0x11, 0x12, 0x14, 0x15, 0x16, 0x18, 0x19, 0x1C, 0x1D):
            return "I29"
        if x6 in range(0x30, 0x34):
            return "I22, I25, I28"
        return None
    if major == 4:
        return "I15"
    if major == 5:
        x2x = bits(syllable, 35, 33)
        if x2x in (0, 1):
            if bits(syllable, 13, 13) and bits(syllable, 19, 19):
                return "I30"
            return "I16, I17"
        if x2x == 3:
            return "I13" if bits(syllable, 26, 26) else "I12"
        return {2: "I11, I14", 7: "I11, I14", 6: "I10"}.get(x2x)
    if major == 7 and bits(syllable, 32, 32) == 0:
        key = (bits(syllable, 36, 36), bits(syllable, 35, 34), bits(syllable, 33, 33),
               bits(syllable, 31, 30), bits(syllable, 29, 28))
        return MULTIMEDIA_FORMATS.get(key)
    return None


def a_format(syllable):
    major = major_opcode(syllable)
    if major == 8:
        x2a = bits(syllable, 35, 34)
        x4 = bits(syllable, 32, 29)
        if bits(syllable, 33, 33):
            return None
        if x2a == 1 or (x2a == 0 and x4 in (0, 1, 2, 3, 4, 6)):
            return "A1, A2, A9, A10"
        if x2a in (2, 3) or (x2a == 0 and x4 in (0x9, 0xB)):
            return "A3, A4"
        return None
    if major == 9:
        return "A5"
    if major in (0xC, 0xD, 0xE):
        return "A8" if bits(syllable, 35, 35) else "A6, A7"
    return None


def f_format(syllable):
    major = major_opcode(syllable)
    if major in (0, 1):
        x6 = bits(syllable, 32, 27)
        if bits(syllable, 33, 33):
            return "F7" if bits(syllable, 36, 36) else "F6"
        if major == 0:
            if x6 in {0x10, 0x11, 0x12, *range(0x14, 0x18), 0x28, *range(0x2C, 0x30),
                      0x34, 0x35, 0x36, *range(0x39, 0x3E)}:
                return "F8, F9"
            if x6 in range(0x18, 0x1D):
                return "F10, F11"
            return None
        if x6 in {0x10, 0x11, 0x12, *range(0x14, 0x18), *range(0x30, 0x38)}:
            return "F8, F9"
        if x6 in range(0x18, 0x1C):
            return "F10"
        return None
    if major == 4:
        return "F4"
    if major == 5:
        return "F5"
    if 8 <= major <= 0xE:
        return "F1, F2, F3"
    return None


def syllable_format(op_class, syllable):
    """Row of the renaming table that a syllable falls in, or None. For an L and X
    pair the syllable is the X syllable."""
    if op_class == CLASS_M:
        return m_format(syllable)
    if op_class == CLASS_I:
        return i_format(syllable)
    if op_class == CLASS_A:
        return a_format(syllable)
    if op_class == CLASS_F:
        return f_format(syllable)
    if op_class == CLASS_LI and major_opcode(syllable) == 6:
        return "X2"
    return None


def field_kinds(op_class, syllable):
    name = syllable_format(op_class, syllable)
    if name is None:
        return NO_KINDS
    return tuple(KIND_LETTERS[letter] for letter in FORMAT_KINDS[name])


def field_values(op_class, syllable):
    """Fields 1 to 4 before renaming."""
    values = [bits(syllable, 12, 6), bits(syllable, 19, 13), bits(syllable, 26, 20), bits(syllable, 33, 27)]
    if syllable_format(op_class, syllable) == "A5":
        values[2] = bits(syllable, 21, 20)
    return values


def frame_sizes(op_class, syllable, frame):
    """Frame size that each field is held to for out_of_frame. The r1 of alloc names a
    register of the frame that the alloc sets up, so it is held to the instruction's sof."""
    sizes = [frame.sof] * 4
    if syllable_format(op_class, syllable) == "M34":
        sizes[0] = bits(syllable, 19, 13)
    return sizes


class FrameValues:
    FIELDS = ("sof", "sol", "sor", "rrb_gr", "rrb_fr", "rrb_pr", "bof")
    WIDTHS = {"sof": 7, "sol": 7, "sor": 4, "rrb_gr": 7, "rrb_fr": 7, "rrb_pr": 6, "bof": 7}

    def __init__(self, **values):
        for name in self.FIELDS:
            setattr(self, name, values.get(name, 0) & ((1 << self.WIDTHS[name]) - 1))

    def copy(self):
        return FrameValues(**{name: getattr(self, name) for name in self.FIELDS})


def rename_gr(register, frame):
    if register < 32:
        return register
    rotating = 8 * frame.sor
    if register - 32 < rotating:
        register = 32 + (register - 32 + frame.rrb_gr) % rotating
    return (32 + (register - 32 + frame.bof) % 96) & 0x7F


def rename_fr(register, frame):
    if register < 32:
        return register
    return (32 + (register - 32 + frame.rrb_fr) % 96) & 0x7F


def rename_pr(register, frame):
    register &= 0x3F
    if register < 16:
        return register
    return (16 + (register - 16 + frame.rrb_pr) % 48) & 0x3F


def rename_field(kind, value, frame):
    if kind == KIND_GR:
        return rename_gr(value, frame)
    if kind == KIND_FR:
        return rename_fr(value, frame)
    if kind == KIND_PR:
        return rename_pr(value, frame)
    return 0


# Operation format

class Operation:
    """One operation between D0 and the crossbar, before renaming."""

    def __init__(self, **fields):
        self.syllable = 0
        self.extension = 0
        self.op_class = CLASS_B
        self.position = 0
        self.stop = 0
        self.taken = 0
        self.frame_change = 0
        self.fault = 0
        self.illegal = 0
        self.parity = 0
        self.first = 0
        self.last = 0
        self.thread = 0
        self.slot = 0
        self.__dict__.update(fields)

    def encode(self, frame, split, group):
        """Rename with the given frame values and pack the 160-bit operation."""
        syllable = self.syllable
        kinds = field_kinds(self.op_class, syllable)
        raw = field_values(self.op_class, syllable)
        sizes = frame_sizes(self.op_class, syllable, frame)
        renamed = [rename_field(kinds[k], raw[k], frame) for k in range(4)]
        out_of_frame = any(kinds[k] == KIND_GR and raw[k] >= 32 + sizes[k] for k in range(4))
        value = syllable
        value |= self.extension << 41
        for k in range(4):
            value |= renamed[k] << (82 + 7 * k)
            value |= kinds[k] << (116 + 2 * k)
        value |= rename_pr(bits(syllable, 5, 0), frame) << 110
        value |= self.thread << 124
        value |= self.slot << 126
        value |= self.position << 132
        value |= self.op_class << 134
        value |= self.stop << 137
        value |= self.taken << 138
        value |= self.first << 139
        value |= self.last << 140
        value |= self.frame_change << 141
        value |= int(out_of_frame) << 142
        value |= self.fault << 143
        value |= self.illegal << 145
        value |= self.parity << 146
        value |= int(split) << 147
        value |= (group % GROUP_WRAP) << 148
        return value


def decode_operation(value):
    """Split a packed operation into named fields (for reports and tests)."""
    return {
        "syllable": bits(value, 40, 0), "extension": bits(value, 81, 41),
        "reg1": bits(value, 88, 82), "reg2": bits(value, 95, 89),
        "reg3": bits(value, 102, 96), "reg4": bits(value, 109, 103),
        "qp": bits(value, 115, 110),
        "kinds": tuple(bits(value, 117 + 2 * k, 116 + 2 * k) for k in range(4)),
        "thread": bits(value, 125, 124), "slot": bits(value, 131, 126),
        "position": bits(value, 133, 132), "class": bits(value, 136, 134),
        "stop": bits(value, 137, 137), "taken": bits(value, 138, 138),
        "first": bits(value, 139, 139), "last": bits(value, 140, 140),
        "frame_change": bits(value, 141, 141), "out_of_frame": bits(value, 142, 142),
        "fault": bits(value, 144, 143), "illegal": bits(value, 145, 145),
        "parity": bits(value, 146, 146), "split": bits(value, 147, 147),
        "group": bits(value, 159, 148),
    }


class Group:
    def __init__(self, thread, operations, split, group):
        self.thread = thread
        self.operations = operations  # list of (port, Operation or packed int)
        self.split = split
        self.group = group


# Group formation and port assignment

class PortState:
    def __init__(self, rule):
        self.rule = rule
        self.taken = set()

    def lowest_free(self, ports):
        for port in ports:
            if port not in self.taken:
                return port
        return None

    def assign(self, op_class):
        if op_class == CLASS_M:
            port = self.lowest_free(M_PORTS)
        elif op_class in (CLASS_I, CLASS_LI):
            port = self.lowest_free(I_PORTS)
        elif op_class == CLASS_A:
            port = self.lowest_free(I_PORTS)
            if port is None and self.rule == "final":
                port = self.lowest_free(M_PORTS)
        elif op_class == CLASS_F:
            port = self.lowest_free(F_PORTS)
        elif op_class in (CLASS_B, CLASS_LB):
            port = self.lowest_free(B_PORTS)
        else:
            port = None
        if port is not None:
            self.taken.add(port)
        return port


class DispersalResult:
    def __init__(self):
        self.operations = []   # list of (port, Operation)
        self.split = False
        self.done = 0          # bundles that leave the window
        self.next_start = 0
        self.frame_change = False
        self.exception = False
        self.split_at = None
        self.placements = []   # (bundle index, slot, class, port)


def form_group(window, start, rule):
    """Stop scan and port assignment of one D0 cycle on a window of one or two bundles,
    under the port rule of the base or the final revision."""
    result = DispersalResult()
    first_bundle = window[0]

    # Issue an exception bundle alone from slot 0
    if first_bundle.exception:
        assert start == 0
        operation = Operation(
            syllable=first_bundle.syllables[0], op_class=CLASS_B, position=0,
            fault=first_bundle.fault, illegal=first_bundle.illegal,
            parity=first_bundle.parity_error, first=1, last=1,
            thread=first_bundle.thread, slot=first_bundle.slot)
        result.operations.append((B_PORTS[0], operation))
        result.done = 1
        result.exception = True
        return result

    ports = PortState(rule)
    last_position = 3 * len(window) - 1
    position = start
    end = start - 1
    taken_end = False
    while position <= last_position:
        index, slot = divmod(position, 3)
        bundle = window[index]

        # End before an exception bundle in the second place
        if index == 1 and slot == 0 and bundle.exception:
            break

        op_class = bundle.classes[slot]
        unit_end = position + 1 if op_class in (CLASS_LI, CLASS_LB) else position
        marks_slot = unit_end % 3
        port = ports.assign(op_class)
        if port is None:
            result.split = True
            result.split_at = (index, slot, op_class)
            break

        operation = Operation(
            syllable=bundle.syllables[marks_slot], op_class=op_class, position=slot,
            stop=bundle.stops[marks_slot], taken=bundle.takens[marks_slot],
            frame_change=bundle.frame_marks[marks_slot],
            thread=bundle.thread, slot=bundle.slot)
        if unit_end != position:
            operation.extension = bundle.syllables[slot]
        result.operations.append((port, operation))
        result.placements.append((index, slot, op_class, port))
        end = unit_end

        # A frame-change mark sets the wait even when a stop or taken mark also ends the group
        result.frame_change = bool(operation.frame_change)
        taken_end = bool(operation.taken)
        if operation.taken or operation.stop or operation.frame_change:
            break
        position = unit_end + 1

    result.operations[0][1].first = 1
    result.operations[-1][1].last = 1

    # Advance the start position and retire finished bundles
    if taken_end:
        result.done = end // 3 + 1
        result.next_start = 0
    else:
        next_position = end + 1
        result.done = next_position // 3
        result.next_start = next_position % 3 if result.done < 2 else 0
    return result


# Block model

class IduModel:
    def __init__(self, revision="base"):
        assert revision in REVISIONS
        self.revision = revision
        self.ctrl_mask = 0x1F if revision == "eco1" else 0xF
        self.cycle = 0

        # Power-up: nothing is known until the reset has acted
        self.entry = None
        self.reset_stage = None
        self.state_known = False
        self.valids_known = False
        self.resp_data_known = False
        self.port_known = [False] * PORTS
        self.port_loaded = [False] * PORTS
        self.port_op = [0] * PORTS
        self.resp_data = 0
        self.sram = {}
        self.events = {}
        self.load_return = [None, None]
        self._clear_state()

    # State cleared by the reset

    def _clear_state(self):
        self.fill_ready = [0] * THREADS
        self.resp_valid = 0
        self.port_valid = [0] * PORTS

        self.fill_input = []
        self.fill_config_input = None
        self.queue = [None] * QUEUE_ENTRIES
        self.slot_valid = [[0] * SLOTS for _ in range(THREADS)]
        self.next_slot = [0] * THREADS
        self.read_pointer = [0] * THREADS
        self.given = [0] * THREADS
        self.read_rr = 3
        self.read_stage = None
        self.read_count = [0] * THREADS

        self.window = [[] for _ in range(THREADS)]
        self.start = [0] * THREADS
        self.choice_rr = 3
        self.chosen = None
        self.waiting = [0] * THREADS
        self.group_count = [0] * THREADS
        self.decode_stage = None
        self.crossbar_stage = None
        self.holding = None

        self.epoch = [0] * THREADS
        self.frame = [FrameValues() for _ in range(THREADS)]
        self.frame_input = None

        self.ctrl = 0xF
        self.inject = 0
        self.scratch = 0
        self.bundle_counters = [0] * THREADS
        self.parity_errors = 0
        self.splits = 0
        self.stalls = 0

    # Outputs of the current cycle

    def outputs(self):
        return {
            "check": int(self.valids_known),
            "fill_ready": list(self.fill_ready),
            "resp_valid": self.resp_valid,
            "resp_data": self.resp_data,
            "resp_data_known": int(self.resp_data_known),
            "iss_valid": list(self.port_valid),
            "iss_load": list(self.port_loaded),
            "iss_known": list(self.port_known),
            "iss_op": list(self.port_op),
            "load_return_out": self.load_return[1],
            "scan_out": 0,
        }

    # Configuration registers

    def port_rule(self):
        """Port rule of this cycle's D0. Eco1 reads CTRL bit 4 as it stands in that
        cycle, so a write takes effect from the next dispersal on."""
        if self.revision == "eco1":
            return "final" if self.ctrl & CTRL_A_ON_M else "base"
        return self.revision

    def read_register(self, address):
        if address == 0x00:
            return ID_VALUES[self.revision]
        if address == 0x01:
            return self.ctrl
        if address == 0x02:
            return self.inject
        if address == 0x03:
            return self.scratch
        if 0x08 <= address <= 0x0B:
            return self.bundle_counters[address - 0x08]
        if address == 0x0C:
            return self.parity_errors
        if address == 0x0D:
            return self.splits
        if address == 0x0E:
            return self.stalls
        if 0x10 <= address <= 0x13:
            frame = self.frame[address - 0x10]
            return frame.bof | (frame.sof << 7) | (frame.sol << 14) | (frame.sor << 21)
        if 0x14 <= address <= 0x17:
            thread = address - 0x14
            frame = self.frame[thread]
            return (frame.rrb_gr | (frame.rrb_fr << 7) | (frame.rrb_pr << 14)
                    | (self.epoch[thread] << 20) | (self.waiting[thread] << 22))
        return 0

    # One clock cycle

    def step(self, inputs):
        """Apply one cycle's inputs and return that cycle's outputs."""
        outputs = self.outputs()
        self.events = {}
        entry = self.entry
        in_reset = self.reset_stage == 0

        if in_reset:
            self._clear_state()
            self._capture_frame_input(inputs)
            self.state_known = True
            self.port_loaded = [False] * PORTS
            self.resp_data = 0
            self.resp_data_known = True
            self.fill_ready = [int(entry == 1)] * THREADS
            self.valids_known = entry is not None
        elif self.state_known:
            self._run(inputs, entry)
        else:
            self.port_loaded = [False] * PORTS
            if entry == 0:
                self.fill_ready = [0] * THREADS
                self.resp_valid = 0
                self.port_valid = [0] * PORTS
                self.valids_known = True
            else:
                self.valids_known = False

        # Load-return stages pass the bus in every cycle, reset or not (None is unknown)
        self.load_return = [inputs.get("load_return_in"), self.load_return[0]]

        self.reset_stage = entry
        self.entry = inputs["rst_n"] & 1
        self.cycle += 1
        return outputs

    def _run(self, inputs, entry):
        ready = inputs.get("iss_ready", [1] * PORTS)
        frame_input = self.frame_input
        flush_thread = None
        if frame_input is not None and frame_input["flush"]:
            flush_thread = frame_input["thread"]
        self.events["flush"] = flush_thread

        # Fill transfers of this cycle
        transfers = []
        config_packet = None
        if inputs.get("fill_valid", 0) & 1:
            thread = inputs["fill_thread0"]
            if self.fill_ready[thread]:
                if inputs.get("fill_config", 0):
                    config_packet = inputs["fill_bundle0"]
                else:
                    transfers.append(self._fill_lane(inputs, 0))
        if (inputs.get("fill_valid", 0) & 2) and not inputs.get("fill_config", 0):
            if self.fill_ready[inputs["fill_thread1"]]:
                transfers.append(self._fill_lane(inputs, 1))
        self.events["fill_transfers"] = [(lane["lane"], lane["thread"]) for lane in transfers]
        if config_packet is not None:
            self.events["config_transfer"] = True

        # F1: configuration packet
        register_writes = {}
        response = None
        if self.fill_config_input is not None:
            packet = self.fill_config_input
            address = bits(packet, 7, 0)
            if bits(packet, 8, 8):
                register_writes[address] = bits(packet, 63, 32)
            else:
                response = self.read_register(address)
            self.events["config"] = (address, bits(packet, 8, 8))

        # F1: epoch check, flush, slot allocation, predecode
        arrivals = []
        for lane in self.fill_input:
            thread = lane["thread"]
            if lane["epoch"] != self.epoch[thread]:
                self.events.setdefault("epoch_drops", []).append(thread)
                continue
            if thread == flush_thread:
                self.events.setdefault("flush_drops", []).append(thread)
                continue
            slot = self.next_slot[thread]
            self.next_slot[thread] = (slot + 1) % SLOTS
            self.given[thread] += 1
            words = predecode(lane["bundle"], lane["taken"], lane["fault"])
            arrivals.append({"thread": thread, "slot": slot, "words": words})
        self.events["arrivals"] = [(item["thread"], item["slot"]) for item in arrivals]
        if len(arrivals) == 2 and bank_of(arrivals[0]["thread"], arrivals[0]["slot"]) == bank_of(arrivals[1]["thread"], arrivals[1]["slot"]):
            self.events["same_bank_beat"] = True

        # R0: read choice
        window_count = [len(self.window[t]) for t in range(THREADS)]
        read_counts = list(self.read_count)
        read_sizes = [0] * THREADS
        for thread in range(THREADS):
            pointer = self.read_pointer[thread]
            run = 0
            while run < 2 and self.slot_valid[thread][(pointer + run) % SLOTS]:
                run += 1
            read_sizes[thread] = min(run, WINDOW_QUEUE - window_count[thread] - read_counts[thread])
        read_thread = None
        for offset in range(1, THREADS + 1):
            thread = (self.read_rr + offset) % THREADS
            if read_sizes[thread] >= 1 and thread != flush_thread:
                read_thread = thread
                break
        read_banks = set()
        new_read = None
        if read_thread is not None:
            pointer = self.read_pointer[read_thread]
            slots = [(pointer + k) % SLOTS for k in range(read_sizes[read_thread])]
            read_banks = {bank_of(read_thread, slot) for slot in slots}
            new_read = (read_thread, [(slot, list(self.sram[(read_thread, slot)])) for slot in slots])
        self.events["read"] = None if new_read is None else (read_thread, len(new_read[1]))

        # F2: fill write queue
        written_banks = set()
        inject_armed = self.inject & 1
        inject_used = False
        writes = []
        blocked_by_read = False
        for index, entry_item in enumerate(self.queue):
            if entry_item is None:
                continue
            bank = bank_of(entry_item["thread"], entry_item["slot"])
            if bank in read_banks:
                blocked_by_read = True
                continue
            if bank in written_banks or entry_item["thread"] == flush_thread:
                continue
            written_banks.add(bank)
            words = list(entry_item["words"])
            if inject_armed and not inject_used:
                word = bits(self.inject, 2, 1)
                words[word] ^= (1 << 14) if word == 3 else (1 << 45)
                inject_used = True
                self.events["inject"] = (entry_item["thread"], entry_item["slot"], word)
            writes.append((index, entry_item["thread"], entry_item["slot"], words))
        if blocked_by_read:
            self.events["bank_conflict"] = True

        # R1: parity check and window append
        appended = None
        parity_failures = 0
        if self.read_stage is not None:
            thread, items = self.read_stage
            if thread != flush_thread:
                appended = (thread, [WindowBundle(thread, slot, words) for slot, words in items])
                parity_failures = sum(bundle.parity_error for bundle in appended[1])

        # Output stage
        held = self.holding is not None
        all_free = all(not self.port_valid[p] or ready[p] for p in range(PORTS))
        self.events["held"] = held
        self.events["all_free"] = all_free
        crossbar = self.crossbar_stage
        if crossbar is not None and crossbar.thread == flush_thread:
            crossbar = None
        holding = self.holding
        if holding is not None and holding.thread == flush_thread:
            holding = None
        load_group = None
        next_holding = holding
        if held:
            if all_free:
                load_group = holding
                next_holding = None
        else:
            if all_free:
                load_group = crossbar
            elif crossbar is not None:
                next_holding = crossbar

        # Thread choice and D0
        dispersal = None
        bundles_done = [0] * THREADS
        split_event = 0
        next_chosen = self.chosen
        next_choice_rr = self.choice_rr
        if not held:
            thread = self.chosen
            if (thread is not None and thread != flush_thread and not self.waiting[thread]
                    and window_count[thread] >= 1):
                window = self.window[thread][:2]
                rule = self.port_rule()
                dispersal = (thread, form_group(window, self.start[thread], rule))
                self.events["port_rule"] = rule
                bundles_done[thread] = dispersal[1].done
                split_event = int(dispersal[1].split)
            elif thread is not None:
                self.events["bubble"] = thread
            next_chosen = None
            for offset in range(1, THREADS + 1):
                candidate = (self.choice_rr + offset) % THREADS
                if ((self.ctrl >> candidate) & 1 and not self.waiting[candidate]
                        and window_count[candidate] + read_counts[candidate] >= 1):
                    next_chosen = candidate
                    next_choice_rr = candidate
                    break

        # Commit: buffer reads and writes
        if new_read is not None:
            thread, items = new_read
            for slot, _ in items:
                self.slot_valid[thread][slot] = 0
            self.read_pointer[thread] = (self.read_pointer[thread] + len(items)) % SLOTS
            self.given[thread] -= len(items)
            self.read_rr = thread
        self.read_stage = new_read
        self.read_count = [0] * THREADS
        if new_read is not None:
            self.read_count[new_read[0]] = len(new_read[1])
        for index, thread, slot, words in writes:
            self.sram[(thread, slot)] = words
            self.slot_valid[thread][slot] = 1
            self.queue[index] = None
        self.events["writes"] = [(thread, slot) for _, thread, slot, _ in writes]

        # Commit: queue arrivals take the lowest empty entries
        written = [index for index, _, _, _ in writes]
        free_entries = [i for i in range(QUEUE_ENTRIES) if self.queue[i] is None and i not in written]
        if len(free_entries) < len(arrivals):
            raise AssertionError("fill write queue overflow in cycle %d" % self.cycle)
        for item in arrivals:
            self.queue[free_entries.pop(0)] = item

        # Commit: window queues and dispersal
        if dispersal is not None:
            thread, result = dispersal
            group_number = self.group_count[thread]
            self.group_count[thread] = (group_number + 1) % GROUP_WRAP
            del self.window[thread][:result.done]
            self.start[thread] = result.next_start
            if result.frame_change:
                self.waiting[thread] = 1
            dispersed = Group(thread, result.operations, result.split, group_number)
            self.events["dispersed"] = (thread, result.done, len(result.operations), result.split,
                                        result.frame_change)
            self.events["placements"] = result.placements
            if result.split_at is not None:
                self.events["split_at"] = result.split_at
        else:
            dispersed = None
        if appended is not None:
            self.window[appended[0]].extend(appended[1])
            if len(self.window[appended[0]]) > WINDOW_QUEUE:
                raise AssertionError("window queue overflow in cycle %d" % self.cycle)

        # Commit: D1, D2, holding register and output registers
        # A group is renamed in the cycle it leaves D1, so that a held group picks up
        # the frame values of its last D1 cycle.
        if not held:
            decode = self.decode_stage
            if decode is not None and decode.thread == flush_thread:
                decode = None
            renamed = None
            if decode is not None:
                frame = self.frame[decode.thread]
                renamed = Group(decode.thread,
                                [(port, op.encode(frame, decode.split, decode.group))
                                 for port, op in decode.operations],
                                decode.split, decode.group)
                self.events["rename"] = decode.thread
            self.crossbar_stage = renamed
            self.decode_stage = dispersed
        else:
            if self.decode_stage is not None and self.decode_stage.thread == flush_thread:
                self.decode_stage = None
            if self.crossbar_stage is not None and self.crossbar_stage.thread == flush_thread:
                self.crossbar_stage = None
        self.holding = next_holding
        self.chosen = next_chosen
        self.choice_rr = next_choice_rr

        self.port_loaded = [False] * PORTS
        if all_free:
            self.port_valid = [0] * PORTS
            if load_group is not None:
                for port, value in load_group.operations:
                    self.port_valid[port] = 1
                    self.port_op[port] = value
                    self.port_loaded[port] = True
                    self.port_known[port] = True
        else:
            for port in range(PORTS):
                if self.port_valid[port] and ready[port]:
                    self.port_valid[port] = 0
        self.events["loaded"] = load_group

        # Frame update and flush
        if frame_input is not None:
            thread = frame_input["thread"]
            self.frame[thread] = frame_input["values"].copy()
            new_wait = dispersed is not None and dispersed.thread == thread and self.waiting[thread]
            if not new_wait or flush_thread == thread:
                self.waiting[thread] = 0
            self.events["frame_update"] = thread
        if flush_thread is not None:
            thread = flush_thread
            self.epoch[thread] = frame_input["epoch"]
            self.slot_valid[thread] = [0] * SLOTS
            self.next_slot[thread] = 0
            self.read_pointer[thread] = 0
            self.given[thread] = 0
            self.window[thread] = []
            self.start[thread] = 0
            self.queue = [item if item is None or item["thread"] != thread else None
                          for item in self.queue]
            if self.read_stage is not None and self.read_stage[0] == thread:
                raise AssertionError("read issued for a flushed thread")

        # Configuration registers and counters
        for index in range(THREADS):
            self.bundle_counters[index] = (self.bundle_counters[index] + bundles_done[index]) & MASK32
        self.parity_errors = (self.parity_errors + parity_failures) & MASK32
        self.splits = (self.splits + split_event) & MASK32
        self.stalls = (self.stalls + int(held)) & MASK32
        if inject_used:
            self.inject &= ~1
        collisions = []
        for address, data in register_writes.items():
            if address == 0x01:
                self.ctrl = data & self.ctrl_mask
            elif address == 0x02:
                if inject_used:
                    collisions.append(address)
                self.inject = data & 0x7
            elif address == 0x03:
                self.scratch = data & MASK32
            elif 0x08 <= address <= 0x0B:
                if bundles_done[address - 0x08]:
                    collisions.append(address)
                self.bundle_counters[address - 0x08] = data & MASK32
            elif address == 0x0C:
                if parity_failures:
                    collisions.append(address)
                self.parity_errors = data & MASK32
            elif address == 0x0D:
                if split_event:
                    collisions.append(address)
                self.splits = data & MASK32
            elif address == 0x0E:
                if held:
                    collisions.append(address)
                self.stalls = data & MASK32
        if collisions:
            self.events["counter_collision"] = collisions
        self.events["parity_failures"] = parity_failures

        # Response link
        if response is not None:
            self.resp_data = response
            if entry != 1:
                self.resp_data_known = False
        self.resp_valid = int(response is not None)

        # Pipeline input registers
        self.fill_input = transfers
        self.fill_config_input = config_packet
        self._capture_frame_input(inputs)

        # Fill ready and the entry-stage reset of the valid registers
        # The valid and ready registers clear one cycle before the logic does. An output
        # register may or may not take its data in that cycle, so such a port is marked
        # unknown, and so is resp_data after a read in that cycle.
        queue_used = sum(item is not None for item in self.queue)
        self.fill_ready = [int(entry == 1 and self.given[t] <= 60 and queue_used <= 4)
                           for t in range(THREADS)]
        if entry != 1:
            self.resp_valid = 0
            for port in range(PORTS):
                if self.port_loaded[port]:
                    self.port_known[port] = False
                    self.port_loaded[port] = False
            self.port_valid = [0] * PORTS
        self.valids_known = True
        self.events["queue_used"] = queue_used
        self.events["given"] = list(self.given)

    def _capture_frame_input(self, inputs):
        # The frame input register samples in reset too, so an update offered in the
        # last reset cycle is taken in the first cycle after it
        if inputs.get("frame_valid", 0):
            self.frame_input = {
                "thread": inputs["frame_thread"], "flush": inputs.get("frame_flush", 0),
                "epoch": inputs.get("frame_epoch", 0),
                "values": FrameValues(**{name: inputs.get("frame_" + name, 0)
                                         for name in FrameValues.FIELDS}),
            }
        else:
            self.frame_input = None

    def _fill_lane(self, inputs, lane):
        return {
            "lane": lane,
            "thread": inputs["fill_thread%d" % lane],
            "bundle": inputs["fill_bundle%d" % lane],
            "taken": inputs.get("fill_taken%d" % lane, 0),
            "fault": inputs.get("fill_fault%d" % lane, 0),
            "epoch": inputs.get("fill_epoch%d" % lane, 0),
        }
