#!/usr/bin/env python3
"""Write the crosstalk case's SPEF: two long wires side by side and the short nets around them

With --faulty, the victim's total is off by 0.02 pF and one coupling capacitance has no twin.
"""

import sys

faulty = "--faulty" in sys.argv[2:]

short = {
    "clk": (["*P clk I", "*I v_launch:CLK I", "*I v_capture:CLK I", "*I a_launch:CLK I", "*I a_capture:CLK I"], 0.004),
    "rst_n": (["*P rst_n I", "*I v_launch:RESET_B I", "*I v_capture:RESET_B I", "*I a_launch:RESET_B I",
               "*I a_capture:RESET_B I"], 0.004),
    "v_in": (["*P v_in I", "*I v_launch:D I"], 0.002),
    "a_in": (["*P a_in I", "*I a_launch:D I"], 0.002),
    "v_out": (["*I v_capture:Q O", "*P v_out O"], 0.002),
    "a_out": (["*I a_capture:Q O", "*P a_out O"], 0.002),
}
lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "xtalk_case"', '*DATE "case"', '*VENDOR "case"', '*PROGRAM "case"',
         '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
         "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]

# Short nets, their capacitance shared by their pins
for name, (pins, total) in short.items():
    nodes = [pin.split()[1] for pin in pins]
    lines += [f"*D_NET {name} {total:g}", "*CONN", *pins, "*CAP"]
    lines += [f"{index} {node} {total / len(nodes):g}" for index, node in enumerate(nodes, 1)]
    lines += ["*RES"] + [f"{index} {nodes[0]} {node} 10" for index, node in enumerate(nodes[1:], 1)]
    lines += ["*END", ""]

# Two wires of 1.2 kOhm, each 0.06 pF to ground and 0.12 pF to the other
for victim, other, driver, load in (("v_wire", "a_wire", "v_launch:Q", "v_capture:D"),
                                    ("a_wire", "v_wire", "a_launch:Q", "a_capture:D")):
    total = 0.20 if faulty and victim == "v_wire" else 0.18
    twin = 0.0 if faulty and victim == "a_wire" else 0.06
    lines += [f"*D_NET {victim} {total:g}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP",
              f"1 {driver} 0.01", f"2 {victim}:1 0.02", f"3 {victim}:2 0.02", f"4 {load} {0.07 - twin:g}",
              f"5 {victim}:1 {other}:1 0.06", f"6 {victim}:2 {other}:2 {twin:g}",
              "*RES", f"1 {driver} {victim}:1 400", f"2 {victim}:1 {victim}:2 400", f"3 {victim}:2 {load} 400",
              "*END", ""]

with open(sys.argv[1], "w") as file:
    file.write("\n".join(lines))
