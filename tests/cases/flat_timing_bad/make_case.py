#!/usr/bin/env python3
import sys
from pathlib import Path

BUF = "BUFx2_ASAP7_75t_R"
CLOCK_BUF = "BUFx4_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
ROOT_GATE = "ICGx4_ASAP7_75t_R"
# Six clock buffers put the root gate of copy 1 about 280 ps after the clock pin at SS. The flit_out
# wire of copy 0 leaves about 10 ps of flat setup slack at SS, positive but under the margin.
TRUNK_BUFFERS = 6
FLIT_OUT_BUFFERS = 22
FLIT_OUT_TAIL = "BUFx4_ASAP7_75t_R"


def chain(lines, name, source, length, cell=BUF):
    """A string of buffers from source; returns the last net."""
    net = source
    for index in range(length):
        out = f"{name}_{index}"
        lines.append(f"  {cell} {name}_buf{index} (.A({net}), .Y({out}));")
        net = out
    return net


def partition():
    lines = ["module d2d_module (clk_core, flit_in_data, flit_out_data, rx_lane, tx_lane);",
             "  input clk_core;", "  input flit_in_data;", "  output flit_out_data;",
             "  input rx_lane;", "  output tx_lane;"]
    # Entry buffer beside the pin, then a short tree
    lines.append(f"  {CLOCK_BUF} clock_root_delay (.A(clk_core), .Y(clock_entry));")
    clock = chain(lines, "clock_tree", "clock_entry", 4, CLOCK_BUF)
    lines.append(f"  {BUF} input_flit (.A(flit_in_data), .Y(flit_in_buffered));")
    lines.append(f"  {FLOP} flit_in_reg (.CLK({clock}), .D(flit_in_buffered), .QN(flit_in_q));")
    lines.append(f"  {FLOP} flit_out_reg (.CLK({clock}), .D(flit_in_q), .QN(flit_out_q));")
    lines.append(f"  {BUF} output_flit (.A(flit_out_q), .Y(flit_out_data));")
    # The lane input has delay inside, so the copy's own hold holds even where the budget is missed
    lines.append(f"  {BUF} input_lane (.A(rx_lane), .Y(rx_lane_buffered));")
    lane = chain(lines, "lane_delay", "rx_lane_buffered", 8)
    lines.append(f"  {FLOP} rx_lane_reg (.CLK({clock}), .D({lane}), .QN(rx_lane_q));")
    lines.append(f"  {FLOP} tx_lane_reg (.CLK({clock}), .D(rx_lane_q), .QN(tx_lane_q));")
    lines.append(f"  {BUF} output_lane (.A(tx_lane_q), .Y(tx_lane));")
    # A retry SRAM on a clock buffer of its own beside the last stage, so that the flops' latency stays
    lines.append("  wire [63:0] retry_data;")
    lines.append(f"  {CLOCK_BUF} retry_clock_buf (.A(clock_tree_2), .Y(retry_clock));")
    lines.append("  fakeram_256x64 retry_sram (.clk(retry_clock), .rd_out(retry_data));")
    lines.append("endmodule")
    return lines


def top():
    lines = ["module d2d_adapter (clk_core, fab_in, enable, phy_tx_lane0, phy_tx_lane1);", "  input clk_core;",
             "  input fab_in;", "  input enable;", "  output phy_tx_lane0;", "  output phy_tx_lane1;"]
    lines.append(f"  {CLOCK_BUF} clock_root (.A(clk_core), .Y(clock));")
    late_clock = chain(lines, "late_clock", "clock", 10, CLOCK_BUF)
    lines.append(f"  {BUF} input_fab (.A(fab_in), .Y(fab_buffered));")
    # A queue SRAM, also on a clock buffer of its own, so that the root net takes one more buffer input only
    lines.append("  wire [255:0] queue_data;")
    lines.append(f"  {CLOCK_BUF} queue_clock_buf (.A(clock), .Y(queue_clock));")
    lines.append("  fakeram7_256x256 queue_sram (.clk(queue_clock), .rd_out(queue_data));")
    # Each slice has a tap that clocks its top registers and the copy's root gate. Slice 0 taps the clock
    # at the root, and slice 1 behind a slow trunk, so that only its root gate misses the trunk goal while
    # its top registers move with the copy. The gates' enables come from a port, since the timer passes no
    # edge through a gate that constants hold.
    taps = ["clock", chain(lines, "slow_trunk", "clock", TRUNK_BUFFERS, CLOCK_BUF)]
    for copy in (0, 1):
        # Copy 0: flit_in arrives 24 buffers late, flit_out travels 23 buffers to its capture, rx_lane
        # comes straight from a register clocked ahead of the copy, and tx_lane is captured on a late
        # clock. Copy 1 has none of these.
        tap = taps[copy]
        lines.append(f"  {ROOT_GATE} root_gate{copy} (.CLK({tap}), .ENA(enable), .SE(enable), .GCLK(gated{copy}));")
        lines.append(f"  {FLOP} launch_flit{copy} (.CLK({tap}), .D(fab_buffered), .QN(launch_flit{copy}_q));")
        flit_in = chain(lines, f"flit_in{copy}", f"launch_flit{copy}_q", 24 if copy == 0 else 10)
        lines.append(f"  {FLOP} launch_lane{copy} (.CLK({tap}), .D(fab_buffered), .QN(launch_lane{copy}_q));")
        rx_lane = chain(lines, f"rx_lane{copy}", f"launch_lane{copy}_q", 1 if copy == 0 else 10)
        lines.append(f"  d2d_module u_module{copy} (.clk_core(gated{copy}), .flit_in_data({flit_in}), "
                     f".flit_out_data(flit_out{copy}), .rx_lane({rx_lane}), .tx_lane(phy_tx_lane{copy}));")
        flit_out = chain(lines, f"flit_out{copy}", f"flit_out{copy}", FLIT_OUT_BUFFERS if copy == 0 else 1)
        if copy == 0:
            flit_out = chain(lines, "flit_out_tail", flit_out, 1, FLIT_OUT_TAIL)
        lines.append(f"  {FLOP} capture_flit{copy} (.CLK({tap}), .D({flit_out}), .QN(capture_flit{copy}_q));")
        if copy == 0:
            tx_lane = chain(lines, "tx_lane0", "phy_tx_lane0", 1)
            lines.append(f"  {FLOP} capture_lane0 (.CLK({late_clock}), .D({tx_lane}), .QN(capture_lane0_q));")
    lines.append("endmodule")
    return lines


# One lumped net a level: the reader wants at least one, and the case needs no wires.
def spef(design, net, driver, loads):
    lines = [
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "make_case.py"',
        '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "",
        f"*D_NET {net} 0.5", "*CONN", f"*I {driver} O",
    ]
    lines += [f"*I {load} I" for load in loads]
    lines += ["*CAP", f"1 {driver} 0.5", "*END"]
    return lines


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "d2d_module.v").write_text("\n".join(partition()) + "\n")
    (out / "d2d_adapter.v").write_text("\n".join(top()) + "\n")
    (out / "d2d_module.spef").write_text(
        "\n".join(spef("d2d_module", "flit_in_buffered", "input_flit:Y", ["flit_in_reg:D"])) + "\n")
    (out / "d2d_adapter.spef").write_text("\n".join(spef("d2d_adapter", "fab_buffered", "input_fab:Y", [
        f"launch_{kind}{copy}:D" for kind in ("flit", "lane") for copy in (0, 1)])) + "\n")


if __name__ == "__main__":
    main()
