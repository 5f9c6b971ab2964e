"""Switching activity of each bit in a VCD dump"""

import argparse
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Bits:
    """Transitions and high time of the bits of one variable"""

    def __init__(self, width):
        self.width = width
        self.value = 0
        self.known = 0
        self.since = [0] * width
        self.high = [0] * width
        self.toggles = [0] * width

    def change(self, time, value, known):
        changed = (self.value ^ value) | (self.known ^ known)
        while changed:
            low = changed & -changed
            bit = low.bit_length() - 1
            changed ^= low
            if self.known & self.value & low:
                self.high[bit] += time - self.since[bit]
            if self.known & known & low:
                self.toggles[bit] += 1
            self.since[bit] = time
        self.value = value
        self.known = known

    def close(self, time):
        for bit in range(self.width):
            if (self.known & self.value) >> bit & 1:
                self.high[bit] += time - self.since[bit]
            self.since[bit] = time


def parse_vector(text, width):
    """Value and known mask of a binary vector, left-extended as the VCD format says"""
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    text = text[-width:]
    value = int(text.translate(str.maketrans("xXzZ", "0000")), 2)
    known = int(text.translate(str.maketrans("01xXzZ", "110000")), 2)
    return value, known


def read_vcd(path, scope):
    """Bit names and activity of the variables at or below the scope, and the dump's length"""
    with open(path) as file:
        tokens = file.read().split()
    if "$enddefinitions" not in tokens:
        raise ValueError(f"{path}: no $enddefinitions, so no dump")

    # Read the declarations
    stack = []
    names = {}
    widths = {}
    unit = None
    index = 0
    while tokens[index] != "$enddefinitions":
        token = tokens[index]
        if token == "$scope":
            stack.append(tokens[index + 2])
            index += 4
        elif token == "$upscope":
            stack.pop()
            index += 2
        elif token == "$var":
            end = tokens.index("$end", index)
            width, code, name = int(tokens[index + 2]), tokens[index + 3], tokens[index + 4]
            bits = tokens[index + 5] if end > index + 5 else ""
            if stack[: len(scope)] == scope:
                below = stack[len(scope):]
                prefix = ".".join(below) + "/" if below else ""
                if bits.startswith("["):
                    ends = bits.strip("[]").split(":")
                    msb, lsb = int(ends[0]), int(ends[-1])
                elif width == 1:
                    msb = lsb = None
                else:
                    msb, lsb = width - 1, 0
                if msb is None:
                    labels = [prefix + name]
                else:
                    step = -1 if msb >= lsb else 1
                    labels = [f"{prefix}{name}[{msb + step * k}]" for k in range(width)]
                names.setdefault(code, []).append(labels)
                widths[code] = width
            index = end + 1
        elif token == "$timescale":
            end = tokens.index("$end", index)
            text = "".join(tokens[index + 1:end])
            number = "".join(c for c in text if c.isdigit())
            unit = int(number) * UNITS[text[len(number):]]
            index = end + 1
        else:
            index += 1
    if unit is None:
        raise ValueError(f"{path}: no $timescale")
    if not names:
        raise ValueError(f"{path}: no variable at or below the scope {'/'.join(scope)}")

    # Follow the value changes of the variables in the scope. A vector's or real's value is
    # followed by its identifier, which may begin with any printable character.
    bits = {code: Bits(width) for code, width in widths.items()}
    time = 0
    pending = None
    comment = False
    for token in tokens[index + 2:]:
        if comment:
            comment = token != "$end"
        elif pending is not None:
            if pending and token in bits:
                value, known = parse_vector(pending, widths[token])
                bits[token].change(time, value, known)
            pending = None
        elif token[0] == "#":
            time = int(token[1:])
        elif token[0] in "01xXzZ":
            code = token[1:]
            if code in bits:
                bits[code].change(time, 1 if token[0] == "1" else 0, 1 if token[0] in "01" else 0)
        elif token[0] in "bB":
            pending = token[1:]
        elif token[0] in "rR":
            pending = ""
        elif token == "$comment":
            comment = True
    if time <= 0:
        raise ValueError(f"{path}: the dump has no length")
    for variable in bits.values():
        variable.close(time)
    return names, bits, time, time * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope such as txbf_tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = [part for part in args.scope.replace(".", "/").split("/") if part]
    try:
        names, bits, ticks, seconds = read_vcd(args.vcd, scope)
    except (OSError, ValueError) as error:
        print(f"vcd: FAIL, {error}")
        return 1

    # Write each bit with its transitions per second and high share. A bit of the scope itself
    # is named as a port (bus[3]), one of a scope below as a pin of the flattened instance
    # (u_mem.u_sram/A_DOUT[3]). Unknown values count neither as high nor as a transition.
    count = 0
    with open(args.out, "w") as out:
        out.write(f"# vcd {args.vcd}\n# scope {args.scope}\n# duration_s {seconds:.9g}\n")
        out.write("signal\tdensity_per_s\tduty\n")
        for code, lists in names.items():
            variable = bits[code]
            for labels in lists:
                for position, label in enumerate(labels):
                    bit = variable.width - 1 - position
                    density = variable.toggles[bit] / seconds
                    duty = variable.high[bit] / ticks
                    out.write(f"{label}\t{density:.6g}\t{duty:.6g}\n")
                    count += 1
    print(f"vcd: {count} bits at or below {args.scope} over {seconds * 1e9:.2f} ns, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
