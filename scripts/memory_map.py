#!/usr/bin/env python3
# Sideband memory map
import argparse
import csv
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COLUMNS = ["bin", "mirror", "sideband", "word", "bank", "address", "bits", "instance"]
SECTION = "Sideband memory map"


class MapError(Exception):
    pass


def read_verilog(path):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise MapError(f"cannot read {path}: {error}")
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def find(pattern, text, path, what):
    match = re.search(pattern, text, flags=re.S)
    if not match:
        raise MapError(f"{path.name}: cannot find {what}")
    return match


def literal(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(?:\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(2), {"b": 2, "d": 10, "h": 16}[sized.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise MapError(f"unparsed value {text}")


def localparams(text):
    found = {}
    for name, value in re.findall(r"\blocalparam\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;]+);", text):
        try:
            found[name] = literal(value)
        except MapError:
            continue
    return found


def port_width(text, name, path):
    match = find(r"\b(?:input|output)\s+(?:wire|reg)?\s*\[(\d+):(\d+)\]\s*" + name + r"\b", text, path, f"port {name}")
    return int(match.group(1)) - int(match.group(2)) + 1


def half_words(expression, path):
    parts = [part.strip() for part in expression.split(",")]
    if len(parts) != 2:
        raise MapError(f"{path.name}: unparsed word packing {{{expression}}}")
    return parts


# Read the RTL parameters
def read_rtl(rtl):
    packer_path = rtl / "pnc_packer.v"
    packer = read_verilog(packer_path)
    constants = localparams(packer)
    for name in ("FIRST_UPPER_BIN", "LAST_BIN", "MIRROR_BASE"):
        if name not in constants:
            raise MapError(f"{packer_path.name}: no localparam {name}")
    bin_width = port_width(packer, "bin_data", packer_path)
    word_width = port_width(packer, "write_data", packer_path)
    index_width = port_width(packer, "write_word", packer_path)

    # Word index of a bin, as the packer forms it
    match = find(r"\bword_index\s*=\s*upper_bin\s*\?\s*(\w+)\s*-\s*bin_count\[(\d+):(\d+)\]\s*:\s*bin_count\[(\d+):(\d+)\]\s*;",
                 packer, packer_path, "the word_index expression")
    if match.group(1) != "MIRROR_BASE" or match.group(2, 3) != match.group(4, 5):
        raise MapError(f"{packer_path.name}: word_index no longer has the form MIRROR_BASE - bin_count[h:l] : bin_count[h:l]")
    count_high, count_low = int(match.group(2)), int(match.group(3))

    # Half-word of each bin in the written word
    match = find(r"\bwrite_data\s*<=\s*upper_bin\s*\?\s*\{([^}]*)\}\s*:\s*\{([^}]*)\}\s*;", packer, packer_path,
                 "the write_data packing")
    packing = {"upper": half_words(match.group(1), packer_path), "lower": half_words(match.group(2), packer_path)}
    for side, parts in packing.items():
        if sorted(parts) != ["bin_data", "pair_data"]:
            raise MapError(f"{packer_path.name}: unparsed {side} packing {{{', '.join(parts)}}}")

    buffer_path = rtl / "pnc_symbol_buffer.v"
    buffer = read_verilog(buffer_path)

    # Macro select: index bits of half, side and bank
    match = find(r"assign\s+write_select\[m\]\s*=\s*([^;]*);", buffer, buffer_path, "the write select decode")
    decode = match.group(1)
    select = {}
    for key, pattern in (("half", r"write_half\s*==\s*INDEX\[(\d+)\]"), ("side", r"write_side\s*==\s*INDEX\[(\d+)\]"),
                         ("bank", r"write_word\[(\d+)\]\s*==\s*INDEX\[(\d+)\]")):
        found = re.search(pattern, decode)
        if not found:
            raise MapError(f"{buffer_path.name}: no {key} term in the write select decode")
        select[key] = int(found.groups()[-1])
        if key == "bank":
            bank_bit = int(found.group(1))
    match = find(r"\?\s*write_word\[(\d+):(\d+)\]\s*:\s*rd_word\[(\d+):(\d+)\]", buffer, buffer_path, "the macro address")
    address_high, address_low = int(match.group(1)), int(match.group(2))

    # Macro instances by select index
    macros = {}
    for name, index in re.findall(r"\bpnc_sram_256x64\s+(\w+)\s*\(.*?\.enable\s*\(\s*write_select\[(\d+)\]", buffer, flags=re.S):
        index = int(index)
        key = tuple((index >> select[part]) & 1 for part in ("half", "side", "bank"))
        macros[key] = name
    if len(macros) != 8:
        raise MapError(f"{buffer_path.name}: found {len(macros)} macro selects, expected 8")

    sram_path = rtl / "pnc_sram_256x64.v"
    sram = read_verilog(sram_path)
    depth_bits = port_width(sram, "address", sram_path)
    if port_width(sram, "write_data", sram_path) != word_width:
        raise MapError(f"{sram_path.name}: macro word width differs from the packer's write_data")
    macro = find(r"\bfakeram_256x64\s+(\w+)\s*\(", sram, sram_path, "the fakeram_256x64 instance").group(1)

    chain_path = rtl / "pnc_chain.v"
    chain = read_verilog(chain_path)
    buffer_instance = find(r"\bpnc_symbol_buffer\s+(\w+)\s*\(", chain, chain_path, "the symbol buffer instance").group(1)

    compensator_path = rtl / "pnc_compensator.v"
    last_word = localparams(read_verilog(compensator_path)).get("LAST_WORD")
    if last_word is None:
        raise MapError(f"{compensator_path.name}: no localparam LAST_WORD")

    if address_high - address_low + 1 != depth_bits or bank_bit != address_high + 1:
        raise MapError(f"{buffer_path.name}: address write_word[{address_high}:{address_low}] and bank bit {bank_bit} "
                       f"do not fit the {depth_bits}-bit macro address")
    if word_width != 2 * bin_width:
        raise MapError(f"{packer_path.name}: a word of {word_width} bits does not hold two bins of {bin_width}")

    return {
        "first_upper": constants["FIRST_UPPER_BIN"], "last_bin": constants["LAST_BIN"],
        "mirror_base": constants["MIRROR_BASE"], "count_high": count_high, "count_low": count_low,
        "index_width": index_width, "bin_width": bin_width, "packing": packing,
        "bank_bit": bank_bit, "address_bits": depth_bits, "macros": macros, "macro": macro,
        "buffer": buffer_instance, "last_word": last_word,
    }


def bits(slot, width):
    return f"{(slot + 1) * width - 1}:{slot * width}"


def macro_name(macros, side, bank):
    first, second = macros[(0, side, bank)], macros[(1, side, bank)]
    if "_h0_" in first and first.replace("_h0_", "_h1_") == second:
        return first.replace("_h0_", "_h{half}_")
    return f"{first} or {second}"


# Map every bin as the RTL addresses it
def build_map(rtl):
    index_mask = (1 << rtl["index_width"]) - 1
    count_mask = (1 << (rtl["count_high"] - rtl["count_low"] + 1)) - 1
    rows = []
    for n in range(rtl["last_bin"] + 1):
        side = "upper" if n >= rtl["first_upper"] else "lower"
        count = (n >> rtl["count_low"]) & count_mask
        word = (rtl["mirror_base"] - count) & index_mask if side == "upper" else count

        # The packer holds the first bin of a pair as pair_data and takes the second as bin_data.
        # The left part of the concatenation lands in the high half-word.
        role = "pair_data" if n % 2 == 0 else "bin_data"
        slot = 1 - rtl["packing"][side].index(role)

        bank = word >> rtl["address_bits"]
        address = word & ((1 << rtl["address_bits"]) - 1)
        name = macro_name(rtl["macros"], 0 if side == "lower" else 1, bank)
        rows.append({
            "bin": n, "mirror": rtl["last_bin"] - n, "sideband": side, "word": word, "bank": bank,
            "address": address, "bits": bits(slot, rtl["bin_width"]),
            "instance": f"{rtl['buffer']}.{name}.{rtl['macro']}",
        })
    return rows


# Compare the RTL with the specification's rule
def check_rule(rows, rtl):
    problems = []
    for row in rows:
        n = row["bin"]
        index = n if row["sideband"] == "lower" else rtl["last_bin"] - n
        word = index >> 1
        expected = {"word": word, "bank": word >> 8, "address": word & 255, "bits": "31:0" if index % 2 == 0 else "63:32"}
        for key, value in expected.items():
            if row[key] != value:
                problems.append(f"bin {n}: the RTL gives {key} {row[key]}, the rule w = j >> 1 gives {value}")
    words = {row["word"] for row in rows}
    if max(words) != rtl["last_word"]:
        problems.append(f"the last word is {max(words)}, the compensator reads up to LAST_WORD = {rtl['last_word']}")
    for side, count in (("lower", rtl["first_upper"]), ("upper", rtl["last_bin"] + 1 - rtl["first_upper"])):
        used = {row["word"] for row in rows if row["sideband"] == side}
        if len(used) * 2 != count:
            problems.append(f"the {side} sideband's {count} bins fill {len(used)} words, not {count // 2}")
    return problems


def cells(line, starts, ends):
    return [line[start:end].strip() for start, end in zip(starts, ends)]


# Read the table of the specification's section
def read_spec(path):
    try:
        lines = path.read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise MapError(f"cannot read {path}: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == SECTION and set(lines[i + 1].strip()) == {"-"})
    except StopIteration:
        raise MapError(f"{path}: no section {SECTION}")
    border = next((i for i in range(start + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())), None)
    if border is None:
        raise MapError(f"{path}: section {SECTION} holds no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[border])]
    starts = [span[0] for span in spans]
    ends = [span[0] for span in spans[1:]] + [None]
    header = [cell.strip("`") for cell in cells(lines[border + 1], starts, ends)]
    if header != COLUMNS:
        raise MapError(f"{path}: table columns {', '.join(header)}, expected {', '.join(COLUMNS)}")
    if not re.fullmatch(r"=+( +=+)+", lines[border + 2].strip()):
        raise MapError(f"{path}: no border below the table header")
    rows = []
    for number in range(border + 3, len(lines)):
        line = lines[number]
        if re.fullmatch(r"=+( +=+)+", line.strip()):
            break
        if not line.strip():
            raise MapError(f"{path}:{number + 1}: blank line inside the table")
        values = [cell.strip("`") for cell in cells(line, starts, ends)]
        if not re.fullmatch(r"\d+", values[0]):
            raise MapError(f"{path}:{number + 1}: unparsed row: {line.strip()}")
        rows.append((number + 1, dict(zip(COLUMNS, values))))
    else:
        raise MapError(f"{path}: the table has no closing border")
    if not rows:
        raise MapError(f"{path}: the table has no rows")
    return rows


def check_spec(spec_rows, rows, path):
    problems = []
    for number, row in spec_rows:
        n = int(row["bin"])
        if n >= len(rows):
            problems.append(f"{path}:{number}: bin {n} is not an active bin")
            continue
        for key in COLUMNS[1:]:
            if row[key] != str(rows[n][key]):
                problems.append(f"{path}:{number}: bin {n} {key} is {row[key]} in the specification, {rows[n][key]} from the RTL")
    return problems


def print_table(rows):
    texts = [[str(row[key]) if key != "instance" else f"``{row[key]}``" for key in COLUMNS] for row in rows]
    widths = [max(len(key), *(len(text[i]) for text in texts)) for i, key in enumerate(COLUMNS)]
    border = "  ".join("=" * width for width in widths)
    print(border)
    print("  ".join(key.ljust(width) for key, width in zip(COLUMNS, widths)).rstrip())
    print(border)
    for text in texts:
        print("  ".join(value.ljust(width) for value, width in zip(text, widths)).rstrip())
    print(border)


def main():
    parser = argparse.ArgumentParser(description="Write the sideband memory map from the RTL and check it against the specification.")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--spec", type=pathlib.Path, default=ROOT / "doc" / "specification.rst")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "handoff" / "memory_map.csv")
    parser.add_argument("--table", type=int, nargs="+", metavar="BIN", help="print these bins as a table for the specification and stop")
    args = parser.parse_args()

    if args.table:
        try:
            rows = build_map(read_rtl(args.rtl))
        except MapError as error:
            print(f"MEMORY_MAP FAIL: {error}")
            return 1
        print_table([rows[n] for n in args.table])
        return 0

    try:
        print(f"memory_map: reading parameters from {args.rtl}")
        rtl = read_rtl(args.rtl)
        rows = build_map(rtl)
        print(f"memory_map: {len(rows)} bins, words 0 to {max(row['word'] for row in rows)}, "
              f"banks of {1 << rtl['address_bits']} words, {len(rtl['macros'])} macros")

        problems = check_rule(rows, rtl)
        print(f"memory_map: checking {args.spec} section {SECTION}")
        spec_rows = read_spec(args.spec)
        problems += check_spec(spec_rows, rows, args.spec)
    except MapError as error:
        print(f"MEMORY_MAP FAIL: {error}")
        return 1

    if problems:
        for problem in problems:
            print(f"memory_map: {problem}")
        print(f"MEMORY_MAP FAIL: {len(problems)} difference{'s' if len(problems) > 1 else ''} between the RTL and the specification")
        return 1

    # Write the full table for integration
    args.out.parent.mkdir(parents=True, exist_ok=True)
    staging = args.out.with_suffix(".new")
    with open(staging, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    staging.replace(args.out)
    print(f"memory_map: wrote {args.out}")
    print(f"MEMORY_MAP PASS: {len(spec_rows)} rows of the specification agree with the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
