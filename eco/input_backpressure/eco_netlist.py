#!/usr/bin/env python3
# =====================================================================
# eco_netlist.py   release 2.3 change on the 2.2 synthesized netlist
# =====================================================================

"""Writes the ECO netlist: release 2.2's synthesized top with the input
back-pressure bit and the revision byte 0x02.

usage: eco_netlist.py SYNTH_2_2 ECO_NETLIST

The new cells carry the names of the spare cells that implement them in
the layout, so that both netlists pair register by register. The flop is
the unscanned cell of the synthesized netlist; layout uses the spare's
scan flop with its scan pins on the chain.
"""

import re
import sys

# Spare groups that the ECO stage finds on release 2.2's routed top: the
# one nearest the input buffer and the one nearest the register unit's
# cells that the change reads and feeds
INPUT_GROUP    = "08"
REGISTER_GROUP = "00"

# Synthesized nets of release 2.2 that the change reads
OFFERED    = "dm_valid"
SKID_FULL  = "\\u_input.skid_valid "
CORE_RESET = "_00253_"              # the core reset of the input buffer and register unit
STATUS_SEL = "_00202_"              # access address equals STATUS
NO_WRITE   = "_00252_"              # not (access_valid and access_we)
READ_LOAD  = "_00231_"              # read data register loads a register word
WRITE_BIT5 = "\\u_bridge.access_wdata[5] "
READ_OLD   = "_08921_"              # read data bit 5 next state of release 2.2
READ_FLOP  = "\\u_registers.register_read_data[5]$_DFFE_PP0P_ "

NEW_NETS = [
    "eco_backpressure_offered1", "eco_backpressure_offered2", "eco_backpressure_offered3",
    "eco_backpressure_offered4", "eco_backpressure_set_n", "eco_backpressure_clear_n", "eco_backpressure_hold_n",
    "eco_backpressure_next", "eco_backpressure_east", "eco_backpressure_write_n",
    "eco_backpressure_clear", "eco_backpressure_west", "eco_backpressure_read_n",
    "eco_backpressure_read", "eco_read_data5_n", "eco_read_data5", "eco_backpressure_seen",
]

# (cell, instance, pins)
NEW_CELLS = [
    # set term and register, at the input buffer, dm_valid behind two
    # inverter pairs for hold
    ("sg13g2_inv_1", f"spare_g{INPUT_GROUP}_inv0", {"Y": "eco_backpressure_offered1", "A": OFFERED}),
    ("sg13g2_inv_1", f"spare_g{INPUT_GROUP}_inv1", {"Y": "eco_backpressure_offered2", "A": "eco_backpressure_offered1"}),
    ("sg13g2_inv_1", f"spare_g{INPUT_GROUP}_inv2", {"Y": "eco_backpressure_offered3", "A": "eco_backpressure_offered2"}),
    ("sg13g2_inv_1", f"spare_g{INPUT_GROUP}_inv3", {"Y": "eco_backpressure_offered4", "A": "eco_backpressure_offered3"}),
    ("sg13g2_nand2_1", f"spare_g{INPUT_GROUP}_nand0", {"Y": "eco_backpressure_set_n", "A": "eco_backpressure_offered4",
                                           "B": SKID_FULL}),
    ("sg13g2_nand2_1", f"spare_g{INPUT_GROUP}_nand1", {"Y": "eco_backpressure_hold_n", "A": "eco_backpressure_seen",
                                           "B": "eco_backpressure_west"}),
    ("sg13g2_nand2_1", f"spare_g{INPUT_GROUP}_nand2", {"Y": "eco_backpressure_next", "A": "eco_backpressure_set_n",
                                           "B": "eco_backpressure_hold_n"}),
    ("sg13g2_dfrbpq_1", f"spare_g{INPUT_GROUP}_flop0", {"Q": "eco_backpressure_seen", "CLK": "clk_core",
                                            "D": "eco_backpressure_next", "RESET_B": CORE_RESET}),
    ("sg13g2_buf_4", f"spare_g{INPUT_GROUP}_buf0", {"X": "eco_backpressure_east", "A": "eco_backpressure_seen"}),
    # clearing write, beside the register unit
    ("sg13g2_nand2_1", f"spare_g{REGISTER_GROUP}_nand0", {"Y": "eco_backpressure_write_n", "A": STATUS_SEL, "B": WRITE_BIT5}),
    ("sg13g2_nor2_1", f"spare_g{REGISTER_GROUP}_nor0", {"Y": "eco_backpressure_clear", "A": NO_WRITE,
                                         "B": "eco_backpressure_write_n"}),
    ("sg13g2_inv_1", f"spare_g{REGISTER_GROUP}_inv2", {"Y": "eco_backpressure_clear_n", "A": "eco_backpressure_clear"}),
    ("sg13g2_buf_4", f"spare_g{REGISTER_GROUP}_buf0", {"X": "eco_backpressure_west", "A": "eco_backpressure_clear_n"}),
    # read term
    ("sg13g2_nand2_1", f"spare_g{REGISTER_GROUP}_nand1", {"Y": "eco_backpressure_read_n", "A": STATUS_SEL,
                                           "B": "eco_backpressure_east"}),
    ("sg13g2_inv_1", f"spare_g{REGISTER_GROUP}_inv0", {"Y": "eco_backpressure_read", "A": "eco_backpressure_read_n"}),
    ("sg13g2_a21oi_1", f"spare_g{REGISTER_GROUP}_aoi0", {"Y": "eco_read_data5_n", "A1": "eco_backpressure_read",
                                          "A2": READ_LOAD, "B1": READ_OLD}),
    ("sg13g2_inv_1", f"spare_g{REGISTER_GROUP}_inv1", {"Y": "eco_read_data5", "A": "eco_read_data5_n"}),
]


def fail(message):
    sys.exit(f"eco_netlist: {message}")


def instance_span(text, name):
    """Start and end of an instance statement, by its escaped or plain name."""
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(.*?\);\n", text, re.S | re.M)
    if not match:
        fail(f"no instance {name.strip()}")
    return match.start(), match.end()


def reconnect(text, name, pin, old, new):
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = r"\." + pin + r"\(" + re.escape(old) + r"\)"
    if len(re.findall(pattern, statement)) != 1:
        fail(f"{name.strip()} pin {pin} is not on {old.strip()}")
    return text[:start] + re.sub(pattern, f".{pin}({new})", statement) + text[end:]


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_netlist.py SYNTH_2_2 ECO_NETLIST")
    text = open(sys.argv[1]).read()

    module = re.search(r"^module stompbox_fec\b.*?^endmodule", text, re.S | re.M)
    if not module:
        fail("no module stompbox_fec")
    body = module.group(0)

    # Every net that the change reads exists, and no new name does.
    for net in (OFFERED, SKID_FULL, CORE_RESET, STATUS_SEL, NO_WRITE, READ_LOAD, WRITE_BIT5, READ_OLD):
        if not re.search(r"\(" + re.escape(net) + r"\)", body):
            fail(f"net {net.strip()} is connected nowhere")
    for name in NEW_NETS + [cell[1] for cell in NEW_CELLS]:
        if re.search(r"\b" + re.escape(name) + r"\b", body):
            fail(f"{name} exists already")

    # The read data register of bit 5 takes the merged term.
    body = reconnect(body, READ_FLOP, "D", READ_OLD, "eco_read_data5")

    # Revision byte 0x01 to 0x02. Each freed cell takes the other cell's
    # open net.
    revision = "\\u_registers.u_revision.u_bit"
    body = reconnect(body, revision + "0_high ", "L_HI", "_08836_", "_14980_")
    body = reconnect(body, revision + "0_low ", "L_LO", "_14980_", "_08836_")
    body = reconnect(body, revision + "1_low ", "L_LO", "_08858_", "_14973_")
    body = reconnect(body, revision + "1_high ", "L_HI", "_14973_", "_08858_")

    # Nets declared ahead of the first wire, cells at the end of the module
    first_wire = re.search(r"^\s*wire\b", body, re.M)
    if not first_wire:
        fail("no wire declaration in stompbox_fec")
    declarations = "".join(f"  wire {net};\n" for net in NEW_NETS)
    body = body[: first_wire.start()] + "\n" + declarations + body[first_wire.start():].lstrip("\n")
    lines = ["  // release 2.3: input back-pressure bit from spare cells"]
    for cell, name, pins in NEW_CELLS:
        connections = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {name} (\n{connections}\n  );")
    body = body[: body.rindex("endmodule")] + "\n".join(lines) + "\nendmodule"

    with open(sys.argv[2], "w") as output:
        output.write(text[: module.start()] + body + text[module.end():])


if __name__ == "__main__":
    main()
