# ASAP7 cell models for netlist simulation
import re

FLAVORS = ("R", "L", "SL")


class ModelError(Exception):
    pass


# Replace a kit flop model by a behavioural one of the same function
def behavioural_flop(name):
    if name.startswith("SDFH"):
        return (f"module {name} (QN, D, SE, SI, CLK);\n"
                "    output reg QN;\n"
                "    input D, SE, SI, CLK;\n"
                "    always @(posedge CLK) QN <= ~(SE ? SI : D);\n"
                "endmodule")
    if name.startswith("DFFHQN"):
        return (f"module {name} (QN, D, CLK);\n"
                "    output reg QN;\n"
                "    input D, CLK;\n"
                "    always @(posedge CLK) QN <= ~D;\n"
                "endmodule")
    return None


# Write the kit's cell models once per threshold flavor, and port-only stubs for Yosys.
# With two_state set, the scan and plain rising-edge flops become behavioural models for Verilator.
def write_cell_models(stdcell, out, two_state=False):
    files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    for path in files:
        if not path.is_file():
            raise ModelError(f"missing cell models {path}")
    if len(files) < 6:
        raise ModelError(f"only {len(files)} cell model files in {stdcell}")

    # Keep one copy of each primitive; the model files repeat them
    primitives = {}
    bodies = []
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(re.sub(r"^primitive\s+\w+.*?^endprimitive\b", "", text, flags=re.S | re.M))
    body = "\n".join(bodies)
    if "_ASAP7_75t_R" not in body:
        raise ModelError(f"no RVT cells in {stdcell}")

    # Delay the output of every other flop by 20 ps. The kit's models have zero delay, so without it
    # a flop behind a clock buffer or gate samples its neighbour's new value in the same time step
    # and a chain shifts two places at once. Verilator keeps the behavioural flops apart by its own
    # scheduling, and builds them several times faster than the delayed ones.
    delayed = 0
    replaced = 0

    def adapt_flop(match):
        nonlocal delayed, replaced
        text = match.group(0)
        if "altos_dff (" not in text:
            return text
        behavioural = behavioural_flop(re.match(r"module\s+(\w+)", text).group(1)) if two_state else None
        if behavioural:
            replaced += 1
            return behavioural
        delayed += 1
        return re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", text, flags=re.M)

    body = re.sub(r"^module\s.*?^endmodule", adapt_flop, body, flags=re.S | re.M)

    # Rename the RVT models for the LVT and SLVT cells, which share their function
    models = out / "asap7_cells.v"
    with models.open("w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
        for flavor in FLAVORS:
            handle.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}") + "\n")

    # Write the port declarations alone
    stubs = out / "asap7_stubs.v"
    count = 0
    with stubs.open("w") as handle:
        for match in re.finditer(r"^module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^endmodule", body, flags=re.S | re.M):
            name, ports, text = match.group(1), match.group(3) or "", match.group(4)
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", text, flags=re.M)
            for flavor in FLAVORS:
                handle.write(f"(* blackbox *) module {name[:-1]}{flavor}({ports});\n")
                for declaration in declarations:
                    handle.write(f"  {declaration}\n")
                handle.write("endmodule\n")
            count += 1
    summary = f"{count} cells in {len(FLAVORS)} flavors, {delayed} flop cells given a 20 ps output delay"
    if two_state:
        summary += f", {replaced} flop cells behavioural"
    return models, stubs, summary
