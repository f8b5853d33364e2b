#!/usr/bin/env python3
# ----------------------------------------------------------------------
# multiplier_stages.py
# Register stages of the shared multipliers, from the netlist
# ----------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

FIRST_OPERANDS   = ["first_a_re", "first_a_im", "first_b_re", "first_b_im", "even_re", "even_im"]
SECOND_OPERANDS  = ["second_a_re", "second_a_im", "second_b_re", "second_b_im"]
FIRST_SUMS       = ["u_first.re_sum_q", "u_first.re_carry_q", "u_first.im_sum_q", "u_first.im_carry_q"]
SECOND_SUMS      = ["u_second.re_sum_q", "u_second.re_carry_q", "u_second.im_sum_q", "u_second.im_carry_q"]
FIRST_PRODUCTS   = ["u_first.p_re", "u_first.p_im"]
SECOND_PRODUCTS  = ["u_second.p_re", "u_second.p_im"]
INPUTS           = ["load_select", "post_select", "load_re", "load_im", "post_odd_re", "post_odd_im",
                    "post_even_re", "post_even_im", "post_combined_re", "post_combined_im", "ramp_re",
                    "ramp_im", "product_a_re", "product_a_im", "product_b_re", "product_b_im", "ref_a_re",
                    "ref_a_im", "ref_b_re", "ref_b_im"]

# Signal: what its value may be formed from, one clock edge back for a
# register and in the same cycle for an output. The first multiplier's
# conjugate is POST's select, taken as the sums are formed.
ALLOWED = {}
ALLOWED.update({name: INPUTS for name in FIRST_OPERANDS + SECOND_OPERANDS})
ALLOWED.update({name: FIRST_OPERANDS + ["post_select"] for name in FIRST_SUMS})
ALLOWED.update({name: SECOND_OPERANDS for name in SECOND_SUMS})
ALLOWED.update({name: FIRST_SUMS for name in FIRST_PRODUCTS})
ALLOWED.update({name: SECOND_SUMS for name in SECOND_PRODUCTS})
OUTPUTS = {"first_re": FIRST_PRODUCTS, "first_im": FIRST_PRODUCTS,
           "second_re": SECOND_PRODUCTS, "second_im": SECOND_PRODUCTS}


def netlist(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "path_multipliers.json"
    script = (f"read_slang -D SYNTHESIS {' '.join(files)} --top path_multipliers; "
              f"proc; flatten; opt_clean; write_json {path}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(path.read_text())["modules"]["path_multipliers"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: multiplier_stages.py FOLDER RTL_FILE...")
    module = netlist(Path(sys.argv[1]), sys.argv[2:])
    nets = module["netnames"]
    ports = module["ports"]

    # Bit owners
    register_bits = {}
    for name in ALLOWED:
        for bit in nets[name]["bits"]:
            register_bits[bit] = name
    input_bits = {bit: name for name, port in ports.items() if port["direction"] == "input"
                  for bit in port["bits"]}
    clock = ports["clk"]["bits"]

    drivers = {}
    flops = []
    for cell in module["cells"].values():
        if cell["type"] == "$dff":
            flops.append(cell)
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell

    failures = []

    # Every flop is one of the listed registers, on the core clock
    flop_bits = set()
    for cell in flops:
        if cell["connections"]["CLK"] != clock:
            failures.append(f"a flop is not clocked by clk: {cell['connections']['Q']}")
        for bit in cell["connections"]["Q"]:
            flop_bits.add(bit)
            if bit not in register_bits:
                failures.append(f"flop bit {bit} belongs to no listed stage")
    for name in ALLOWED:
        if not set(nets[name]["bits"]) <= flop_bits:
            failures.append(f"{name} is not held in flops")

    # Sources of a set of bits, through logic only
    def sources(bits):
        found, seen, stack = set(), set(), list(bits)
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in flop_bits:
                found.add(register_bits.get(bit, f"flop bit {bit}"))
            elif bit in input_bits:
                found.add(input_bits[bit])
            elif bit in drivers:
                cell = drivers[bit]
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack.extend(cell["connections"][port])
            else:
                found.add(f"undriven bit {bit}")
        return found

    next_state = {}
    for cell in flops:
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            next_state[q] = d

    for name, allowed in ALLOWED.items():
        extra = sources(next_state[bit] for bit in nets[name]["bits"]) - set(allowed)
        if extra:
            failures.append(f"{name} is formed from {', '.join(sorted(extra))}")
    for name, allowed in OUTPUTS.items():
        extra = sources(ports[name]["bits"]) - set(allowed)
        if extra:
            failures.append(f"output {name} is formed from {', '.join(sorted(extra))}")

    for line in failures:
        print(f"multiplier_stages: FAIL {line}")
    if failures:
        sys.exit(1)
    print(f"multiplier_stages: PASS, {len(flops)} flops in three stages, results three edges after the operands")


if __name__ == "__main__":
    main()
