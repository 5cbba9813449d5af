"""Reference model of Oleron-VPU at its ports, one dispatch word at a time."""

import argparse
import sys

import fp32

MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
ELEMENTS = 256
REGISTERS = 32
LANES = 8

# architectural latencies, cycles
ISSUE_TO_OPERANDS = 4
WRITE_TO_DEPENDENT_READ = 4

OPCODES = {
    "vfmadd": 0x01, "vfmsub": 0x02, "vfnmsub": 0x03, "vfnmadd": 0x04,
    "vfmul": 0x05, "vfadd": 0x06, "vfsub": 0x07,
    "vadd": 0x10, "vsub": 0x11, "vand": 0x12, "vor": 0x13, "vxor": 0x14,
    "vsll": 0x15, "vsrl": 0x16, "vsra": 0x17, "vmin": 0x18, "vminu": 0x19,
    "vmax": 0x1A, "vmaxu": 0x1B, "vslt": 0x1C, "vsltu": 0x1D, "vmv": 0x1E,
    "vld": 0x20, "vst": 0x21, "vext": 0x28, "cntrd": 0x30, "config": 0x3F,
}
NAMES = {code: name for name, code in OPCODES.items()}

FMA_FORMS = {
    # opcode: (negate product, negate addend, b source, c source)
    0x01: (False, False, "op2", "vs3"),
    0x02: (False, True, "op2", "vs3"),
    0x03: (True, False, "op2", "vs3"),
    0x04: (True, True, "op2", "vs3"),
    0x05: (False, False, "op2", "minus_zero"),
    0x06: (False, False, "one", "op2"),
    0x07: (False, True, "one", "op2"),
}

STATUS_DONE = 0
STATUS_FP_EXCEPTION = 1
STATUS_ILLEGAL = 2

# completion record kinds: exact, or counter index + 1 with a bounded result
KIND_EXACT = 0
EVENT_PRESET = 1
EVENT_CLEAR = 2

# stream classes of a completion, for the throughput figure
# segment flag of a reset that keeps the registers
FLAG_KEEP_REGISTERS = 8

STREAM_NONE = 0
STREAM_FMA = 1
STREAM_INT = 2
STREAM_LOAD = 3
STREAM_STORE = 4
FULL_LENGTH = 8


def signed(value):
    return value - (1 << 32) if value >> 31 else value


def groups(vl):
    return (vl + 15) // 16


def integer_op(opcode, a, b):
    shift = b & 31
    if opcode == 0x10:
        return (a + b) & MASK32
    if opcode == 0x11:
        return (a - b) & MASK32
    if opcode == 0x12:
        return a & b
    if opcode == 0x13:
        return a | b
    if opcode == 0x14:
        return a ^ b
    if opcode == 0x15:
        return (a << shift) & MASK32
    if opcode == 0x16:
        return a >> shift
    if opcode == 0x17:
        return (signed(a) >> shift) & MASK32
    if opcode == 0x18:
        return a if signed(a) < signed(b) else b
    if opcode == 0x19:
        return a if a < b else b
    if opcode == 0x1A:
        return a if signed(a) > signed(b) else b
    if opcode == 0x1B:
        return a if a > b else b
    if opcode == 0x1C:
        return 1 if signed(a) < signed(b) else 0
    if opcode == 0x1D:
        return 1 if a < b else 0
    return b


# load data, shared with the testbench's LSU

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


# mode 1 keeps to finite values: zero, subnormal and extreme exponents stand in
FINITE_KINDS = [0] * 12 + [9, 10, 11, 11]


def load_element(seed, mode, beat, lane):
    """Element `lane` of load beat `beat` in a segment with this seed and mode."""
    first = mix32(seed + ((beat * LANES + lane) * 0x9E3779B9))
    second = mix32(first ^ 0x5BD1E995)
    if mode == 0:
        return first
    sign = first & 0x80000000
    fraction = first & 0x7FFFFF
    kind = second & 15
    if mode == 1:
        kind = FINITE_KINDS[kind]
    if kind <= 8:
        exponent = 119 + (second >> 4) % 17
        return sign | (exponent << 23) | fraction
    if kind == 9:
        return sign
    if kind == 10:
        return sign | (fraction if fraction else 1)
    if kind in (11, 12):
        exponent = 1 + (second >> 5) % 10 if (second >> 4) & 1 else 245 + (second >> 5) % 10
        return sign | (exponent << 23) | fraction
    if kind == 13:
        return sign | 0x7F800000
    if kind == 14:
        return sign | 0x7FC00000 | (fraction & 0x3FFFFF)
    return sign | 0x7F800000 | (fraction & 0x3FFFFF) | 1


def load_beat(seed, mode, beat):
    return [load_element(seed, mode, beat, lane) for lane in range(LANES)]


def dispatch_word(opcode, vd=0, vs1=0, vs2=0, vs3=0, sc=0, tag=0, scalar=0):
    return (scalar & ((1 << 64) - 1)) | (opcode << 64) | (vd << 70) | (vs1 << 75) \
        | (vs2 << 80) | (vs3 << 85) | (sc << 90) | ((tag & 0xFF) << 91)


class Completion:
    def __init__(self, tag, status=0, flags=0, result=0, kind=KIND_EXACT, event=0, aux=0,
                 stream=STREAM_NONE, known=True):
        self.tag = tag
        self.status = status
        self.flags = flags
        self.result = result
        self.kind = kind
        self.event = event
        self.aux = aux
        self.stream = stream
        self.known = known

    @property
    def packet(self):
        return (self.tag << 56) | (self.status << 52) | (self.flags << 48) | (self.result & MASK48)

    def record(self):
        return (self.kind << 124) | (self.event << 120) | (self.stream << 112) \
            | ((self.aux & MASK48) << 64) | self.packet


class Machine:
    """Architectural state and the effect of one dispatch word.

    Elements that a reset leaves unknown are held as None, and anything computed
    from them is unknown too.
    """

    def __init__(self):
        self.registers = [[None] * ELEMENTS for _ in range(REGISTERS)]
        self.alternatives = {}
        self.reset()

    def reset(self):
        self.vl = 256
        self.mask = 0xF
        self.alternatives = {}
        for register in self.registers:
            for element in range(ELEMENTS):
                register[element] = None
        self.load_seed = 0
        self.load_mode = 0
        self.load_beats = 0

    def reset_keeping(self, before):
        """A reset that keeps the registers, after instructions that may have been open.

        An element that differs from `before` was written by one of them, so it may
        hold either value. Stores give both until another instruction runs, and from
        then on such an element is unknown.
        """
        self.vl = 256
        self.mask = 0xF
        self.alternatives = {}
        for number, register in enumerate(self.registers):
            for element, value in enumerate(register):
                old = before[number][element]
                if value == old:
                    continue
                if value is None or old is None:
                    register[element] = None
                else:
                    self.alternatives[(number, element)] = old
        self.load_seed = 0
        self.load_mode = 0
        self.load_beats = 0

    def start_load_data(self, seed, mode):
        self.load_seed = seed
        self.load_mode = mode
        self.load_beats = 0

    def execute(self, word):
        """Returns the completion and the store beats as (known mask, eight elements)."""
        opcode = (word >> 64) & 0x3F
        vd = (word >> 70) & 31
        vs1 = (word >> 75) & 31
        vs2 = (word >> 80) & 31
        vs3 = (word >> 85) & 31
        sc = (word >> 90) & 1
        tag = (word >> 91) & 0xFF
        scalar = word & ((1 << 64) - 1)
        vl = self.vl
        mask = self.mask

        if self.alternatives and opcode != 0x21:
            for number, element in self.alternatives:
                self.registers[number][element] = None
            self.alternatives = {}

        if opcode in FMA_FORMS:
            return self.fma(opcode, vd, vs1, vs2, vs3, sc, tag, scalar, vl, mask), []
        if 0x10 <= opcode <= 0x1E:
            return self.integer(opcode, vd, vs1, vs2, sc, tag, scalar, vl), []
        if opcode == 0x20:
            return self.load(vd, tag, vl), []
        if opcode == 0x21:
            return self.store(vs1, tag, vl)
        if opcode == 0x28:
            value = self.registers[vs1][scalar & 0xFF]
            return Completion(tag, result=value or 0, known=value is not None), []
        if opcode == 0x30:
            index = scalar & 7
            if index > 3:
                return Completion(tag, status=STATUS_ILLEGAL), []
            return Completion(tag, kind=index + 1), []
        if opcode == 0x3F:
            return self.config(tag, scalar), []
        return Completion(tag, status=STATUS_ILLEGAL), []

    def config(self, tag, scalar):
        vl = scalar & 0x1FF
        if vl < 1 or vl > 256:
            return Completion(tag, status=STATUS_ILLEGAL)
        self.vl = vl
        self.mask = (scalar >> 9) & 0xF
        event = 0
        aux = 0
        if (scalar >> 13) & 1:
            event |= EVENT_PRESET
            aux = (scalar >> 16) & MASK48
        if (scalar >> 14) & 1:
            event |= EVENT_CLEAR
        return Completion(tag, event=event, aux=aux)

    def operand_b(self, vs2, sc, scalar, element):
        if sc:
            return scalar & MASK32
        return self.registers[vs2][element]

    def fma(self, opcode, vd, vs1, vs2, vs3, sc, tag, scalar, vl, mask):
        negate_product, negate_addend, b_source, c_source = FMA_FORMS[opcode]
        flags = 0
        known = True
        results = []
        for element in range(vl):
            a = self.registers[vs1][element]
            op2 = self.operand_b(vs2, sc, scalar, element)
            b = 0x3F800000 if b_source == "one" else op2
            if c_source == "vs3":
                c = self.registers[vs3][element]
            elif c_source == "minus_zero":
                c = 0x80000000
            else:
                c = op2
            if a is None or b is None or c is None:
                results.append(None)
                known = False
                continue
            value, element_flags = fp32.fma(a, b, c, negate_product, negate_addend)
            results.append(value)
            flags |= element_flags
        self.registers[vd][:vl] = results
        status = STATUS_FP_EXCEPTION if flags & ~mask & 0xF else STATUS_DONE
        stream = STREAM_FMA | (FULL_LENGTH if vl == ELEMENTS else 0)
        return Completion(tag, status=status, flags=flags, stream=stream, known=known)

    def integer(self, opcode, vd, vs1, vs2, sc, tag, scalar, vl):
        results = []
        for element in range(vl):
            a = self.registers[vs1][element]
            b = self.operand_b(vs2, sc, scalar, element)
            if opcode == 0x1E:
                results.append(b)
            elif a is None or b is None:
                results.append(None)
            else:
                results.append(integer_op(opcode, a, b))
        self.registers[vd][:vl] = results
        stream = STREAM_INT | (FULL_LENGTH if vl == ELEMENTS else 0)
        return Completion(tag, stream=stream)

    def load(self, vd, tag, vl):
        for beat in range(2 * groups(vl)):
            data = load_beat(self.load_seed, self.load_mode, self.load_beats)
            self.load_beats += 1
            for lane in range(LANES):
                element = beat * 8 + lane
                if element < vl:
                    self.registers[vd][element] = data[lane]
        stream = STREAM_LOAD | (FULL_LENGTH if vl == ELEMENTS else 0)
        return Completion(tag, stream=stream)

    def store(self, vs1, tag, vl):
        """Beats are (known mask, elements), with (either mask, other elements) added
        where an element may hold either of two values."""
        beats = []
        for beat in range(2 * groups(vl)):
            elements = self.registers[vs1][beat * 8:beat * 8 + 8]
            known = sum(1 << lane for lane in range(LANES) if elements[lane] is not None)
            others = [self.alternatives.get((vs1, beat * 8 + lane)) for lane in range(LANES)]
            either = sum(1 << lane for lane in range(LANES) if others[lane] is not None)
            if either:
                beats.append((known, [value or 0 for value in elements], either,
                              [value or 0 for value in others]))
            else:
                beats.append((known, [value or 0 for value in elements]))
        stream = STREAM_STORE | (FULL_LENGTH if vl == ELEMENTS else 0)
        return Completion(tag, stream=stream), beats


def read_hex(path, width):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16) & ((1 << width) - 1))
    return values


def replay(prefix):
    """Runs a case's segments from its dispatch file, as a check of the committed files."""
    segments = read_hex(prefix + ".seg.hex", 32)
    words = read_hex(prefix + ".disp.hex", 128)
    machine = Machine()
    records = []
    beats = []
    before = None
    for base in range(0, len(segments), 16):
        field = segments[base:base + 16]
        if field[1] == MASK32:
            break
        if field[7] & 0xFFFF and field[15] & FLAG_KEEP_REGISTERS:
            machine.reset_keeping(before)
        elif field[7] & 0xFFFF:
            machine.reset()
        before = [list(register) for register in machine.registers]
        machine.start_load_data(field[5], field[6])
        for word in words[field[0]:field[0] + field[1]]:
            completion, stored = machine.execute(word)
            records.append(completion)
            beats.extend(stored)
    return machine, records, beats


def disassemble(word):
    opcode = (word >> 64) & 0x3F
    vd = (word >> 70) & 31
    vs1 = (word >> 75) & 31
    vs2 = (word >> 80) & 31
    vs3 = (word >> 85) & 31
    sc = (word >> 90) & 1
    tag = (word >> 91) & 0xFF
    scalar = word & ((1 << 64) - 1)
    name = NAMES.get(opcode, f"illegal {opcode:#04x}")
    second = f"#{scalar & MASK32:08x}" if sc else f"v{vs2}"
    if opcode in FMA_FORMS:
        text = f"{name} v{vd} = v{vs1}, {second}, v{vs3}"
    elif 0x10 <= opcode <= 0x1E:
        text = f"{name} v{vd} = v{vs1}, {second}"
    elif opcode == 0x20:
        text = f"{name} v{vd}"
    elif opcode == 0x21:
        text = f"{name} v{vs1}"
    elif opcode == 0x28:
        text = f"{name} v{vs1}[{scalar & 0xFF}]"
    elif opcode == 0x30:
        text = f"{name} {scalar & 7}"
    elif opcode == 0x3F:
        text = f"{name} vl {scalar & 0x1FF} mask {(scalar >> 9) & 15:x} scalar {scalar:016x}"
    else:
        text = name
    return f"tag {tag:02x} {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix", nargs="?", help="case prefix, for example tests/cases/review")
    parser.add_argument("--registers", action="store_true", help="print the final registers")
    parser.add_argument("--latencies", action="store_true", help="print only the latencies")
    arguments = parser.parse_args()
    if arguments.latencies or not arguments.prefix:
        print(f"latency issue_to_operands {ISSUE_TO_OPERANDS}")
        print(f"latency write_to_dependent_read {WRITE_TO_DEPENDENT_READ}")
        return 0
    machine, records, beats = replay(arguments.prefix)
    words = read_hex(arguments.prefix + ".disp.hex", 128)
    for index, completion in enumerate(records):
        kind = f"counter {completion.kind - 1}" if completion.kind else "exact"
        print(f"completion {index} {completion.packet:016x} {kind}: {disassemble(words[index])}")
    for index, (known, elements, *others) in enumerate(beats):
        print(f"store {index} {known:02x} " + " ".join(f"{value:08x}" for value in reversed(elements)))
    if arguments.registers:
        for number, register in enumerate(machine.registers):
            text = " ".join("--------" if value is None else f"{value:08x}" for value in register)
            print(f"v{number} {text}")
    print(f"latency issue_to_operands {ISSUE_TO_OPERANDS}")
    print(f"latency write_to_dependent_read {WRITE_TO_DEPENDENT_READ}")


if __name__ == "__main__":
    sys.exit(main())
