import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

MULTIPLY, ADD, ROUND, SCALE = range(4)
NAN32 = 0x7FC00000
NAN16 = 0x7FC0
SMALLEST_NORMAL = 2.0 ** -126
OVERFLOW = 2.0 ** 128


def to_float(bits):
    return float(np.array([bits], dtype=np.uint32).view(np.float32)[0])


def to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def flush(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def signed_zero(negative):
    return 0x80000000 if negative else 0


def signed_infinity(negative):
    return 0xFF800000 if negative else 0x7F800000


def multiply(a16, b16):
    x = flush(a16 << 16)
    y = flush(b16 << 16)
    if is_nan(x) or is_nan(y):
        return NAN32
    negative = bool((a16 ^ b16) & 0x8000)
    with np.errstate(invalid="ignore", over="ignore"):
        product = np.float64(to_float(x)) * np.float64(to_float(y))
    if np.isnan(product):
        return NAN32
    if np.isinf(product) or abs(product) >= OVERFLOW:
        return signed_infinity(negative)
    if abs(product) < SMALLEST_NORMAL:
        return signed_zero(negative)
    result = np.float32(product)
    assert np.float64(result) == product, "product is not exact"
    return to_bits(result)


def add(a, b):
    x = flush(a)
    y = flush(b)
    if is_nan(x) or is_nan(y):
        return NAN32
    with np.errstate(invalid="ignore", over="ignore"):
        total = np.float32(to_float(x)) + np.float32(to_float(y))
    if np.isnan(total):
        return NAN32
    bits = to_bits(total)
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


# Rounds a finite float64 that BF16 can hold in range, by its own unit in the last place
def round_to_bf16(value):
    if value == 0:
        return 0x8000 if np.signbit(value) else 0
    _, exponent = np.frexp(value)
    unit = np.ldexp(1.0, int(exponent) - 1 - 7)
    rounded = np.rint(value / unit) * unit
    if abs(rounded) >= OVERFLOW:
        return 0xFF80 if rounded < 0 else 0x7F80
    bits = to_bits(np.float32(rounded))
    assert bits & 0xFFFF == 0, "rounding left low bits"
    return bits >> 16


def round_bf16(a):
    if is_nan(a):
        return NAN16
    x = flush(a)
    if (x >> 23) & 0xFF == 0xFF:
        return x >> 16
    return round_to_bf16(np.float64(to_float(x)))


def scale_bf16(a, scale):
    if is_nan(a):
        return NAN16
    x = flush(a)
    if (x >> 23) & 0xFF == 0xFF:
        return x >> 16
    value = np.ldexp(np.float64(to_float(x)), scale)
    if value == 0:
        return (x >> 16) & 0x8000
    if abs(value) < SMALLEST_NORMAL:
        return 0x8000 if value < 0 else 0
    if abs(value) >= OVERFLOW:
        return 0xFF80 if value < 0 else 0x7F80
    return round_to_bf16(value)


def reference(operation, a, b):
    if operation == MULTIPLY:
        return multiply(a, b)
    if operation == ADD:
        return add(a, b)
    if operation == ROUND:
        return round_bf16(a)
    if operation == SCALE:
        return scale_bf16(a, b - (1 << 32) if b & 0x80000000 else b)
    raise ValueError(f"unknown operation {operation}")


# VECTORS
SPECIAL32 = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFC12345, 0x3F800000, 0xBF800000, 0x3F800001, 0x00800001, 0x7F000000,
    0x7F7F8000, 0x7F7F7FFF, 0x3F808000, 0x3F818000, 0x00FFFFFF, 0x01000000,
]


def random_fp32(generator):
    kind = generator.integers(0, 6)
    sign = int(generator.integers(0, 2)) << 31
    if kind == 0:
        return int(generator.integers(0, 1 << 32))
    if kind == 1:
        return SPECIAL32[generator.integers(0, len(SPECIAL32))]
    if kind == 2:
        exponent = int(generator.choice([1, 2, 3, 252, 253, 254]))
    else:
        exponent = int(generator.integers(100, 160))
    return sign | exponent << 23 | int(generator.integers(0, 1 << 23))


def add_pair(generator):
    a = random_fp32(generator)
    kind = generator.integers(0, 6)
    exponent = (a >> 23) & 0xFF
    if kind == 0 or exponent in (0, 0xFF):
        return a, random_fp32(generator)
    if kind == 1:
        return a, a ^ 0x80000000
    if kind == 2:
        step = int(generator.integers(-40, 41))
        return a, ((a ^ 0x80000000) + step) & 0xFFFFFFFF
    distance = int(generator.integers(0, 60))
    other = max(1, min(254, exponent - distance))
    sign = int(generator.integers(0, 2)) << 31
    if kind == 3:
        fraction = int(generator.integers(0, 1 << 23))
    elif kind == 4:
        fraction = 0
    else:
        fraction = int(generator.choice([0x7FFFFF, 0x400000, 0x000001, 0x3FFFFF]))
    return a, sign | other << 23 | fraction


def multiply_pair(generator):
    kind = generator.integers(0, 3)
    if kind == 0:
        return int(generator.integers(0, 1 << 16)), int(generator.integers(0, 1 << 16))
    if kind == 1:
        specials = [s >> 16 for s in SPECIAL32]
        return (specials[generator.integers(0, len(specials))],
                int(generator.integers(0, 1 << 16)))
    total = int(generator.choice([126, 127, 128, 380, 381, 382]))
    first = int(generator.integers(max(1, total - 254), min(254, total - 1) + 1))
    second = total - first
    signs = int(generator.integers(0, 4))
    a = (signs & 1) << 15 | first << 7 | int(generator.integers(0, 128))
    b = (signs >> 1) << 15 | second << 7 | int(generator.integers(0, 128))
    return a, b


def round_operand(generator):
    a = random_fp32(generator)
    low = int(generator.choice([0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF,
                                int(generator.integers(0, 1 << 16))]))
    return (a & 0xFFFF0000) | low


def make_vectors(count, seed):
    generator = np.random.default_rng(seed)
    vectors = []
    for a in SPECIAL32:
        for b in SPECIAL32:
            vectors.append((ADD, a, b))
            vectors.append((MULTIPLY, a >> 16, b >> 16))
        vectors.append((ROUND, a, 0))
        for scale in (-128, -127, -1, 0, 1, 126, 127):
            vectors.append((SCALE, a, scale & 0xFFFFFFFF))
    for _ in range(count):
        vectors.append((ADD, *add_pair(generator)))
        vectors.append((MULTIPLY, *multiply_pair(generator)))
        vectors.append((ROUND, round_operand(generator), 0))
        accumulator = round_operand(generator)
        exponent = (accumulator >> 23) & 0xFF
        if generator.integers(0, 2):
            scale = int(generator.integers(-128, 128))
        else:
            scale = int(generator.choice([1 - exponent, -exponent, 254 - exponent, 255 - exponent]))
            scale = max(-128, min(127, scale))
        vectors.append((SCALE, accumulator, scale & 0xFFFFFFFF))
    return vectors


# TOKENS
def check_token(number, token):
    scale, input_length, output_length = token["header"]
    rows = token["A"]
    x = token["X"]
    accumulators = [0] * 16
    for n in range(4 * input_length):
        for c in range(4):
            weight = (rows[n] >> (16 * c)) & 0xFFFF
            index = 4 * (n % 4) + c
            accumulators[index] = add(accumulators[index], multiply(weight, x[n // 4]))
    hidden = [round_bf16(value) for value in accumulators]
    expected = []
    for block in range(output_length // 16):
        accumulators = [0] * 16
        for n in range(64):
            row = token["B"][64 * block + n]
            for c in range(4):
                weight = (row >> (16 * c)) & 0xFFFF
                index = 4 * (n % 4) + c
                accumulators[index] = add(accumulators[index], multiply(weight, hidden[n // 4]))
        expected += [scale_bf16(value, scale) for value in accumulators]
    errors = 0
    for i, (got, want) in enumerate(zip(token["D"], expected)):
        if got != want:
            errors += 1
            if errors <= 5:
                print(f"token {number} delta {i}: model {got:04x} reference {want:04x}")
    if len(token["D"]) != output_length:
        errors += 1
        print(f"token {number}: {len(token['D'])} deltas, {output_length} expected")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default="model/cowes_model_pkg.sv")
    parser.add_argument("--build", default="build/model_check")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(pathlib.Path(__file__).resolve().parent.parent)

    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "-j", "2", "-Wno-fatal", "--top-module", "cowes_model_check",
                    "--Mdir", str(build / "obj"), "-o", "cowes_model_check",
                    arguments.model, "model/cowes_model_check.sv"],
                   check=True, stdout=subprocess.DEVNULL)

    vectors = make_vectors(arguments.count, arguments.seed)
    vector_path = build / "vectors.txt"
    with open(vector_path, "w") as file:
        for operation, a, b in vectors:
            file.write(f"{operation} {a:08x} {b:08x}\n")

    run = subprocess.run([str(build / "obj" / "cowes_model_check"), f"+vectors={vector_path}", "+tokens"],
                         check=True, capture_output=True, text=True, timeout=600)

    errors = 0
    checked = 0
    tokens = {}
    finished = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields or fields[0] == "-":
            continue
        if fields[0] == "V":
            operation, a, b, result = int(fields[1]), *(int(f, 16) for f in fields[2:5])
            want = reference(operation, a, b)
            checked += 1
            if result != want:
                errors += 1
                if errors <= 20:
                    print(f"operation {operation} {a:08x} {b:08x}: model {result:08x} reference {want:08x}")
        elif fields[0] == "T":
            tokens[int(fields[1])] = {"header": tuple(int(f) for f in fields[2:5]),
                                      "A": [], "X": [], "B": [], "D": []}
        elif fields[0] in ("A", "X", "B", "D"):
            tokens[int(fields[1])][fields[0]].append(int(fields[2], 16))
        elif fields[0] == "MODEL" and fields[1] == "DONE":
            finished = True
        elif fields[0] == "MODEL":
            errors += 1
            print(line)
        else:
            errors += 1
            print(f"unparsed line: {line}")

    if checked != len(vectors):
        errors += 1
        print(f"{checked} results for {len(vectors)} vectors")
    if not finished or len(tokens) == 0:
        errors += 1
        print("model run did not finish")
    for number, token in sorted(tokens.items()):
        errors += check_token(number, token)

    print(f"{checked} operations and {len(tokens)} tokens checked, {errors} mismatches")
    print("MODEL CHECK " + ("PASS" if errors == 0 else "FAIL"))
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
