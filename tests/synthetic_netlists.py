"""Small netlists in the form the layout tools write, for the tests of the netlist checks."""

FLOP = "SDFHx1_ASAP7_75t_L"
PARTITION_FLOPS = 4


def partition(flops=PARTITION_FLOPS, cut=None, long_chain=None, ready_reset=True, macros=0, late_macro=0):
    """redm_antenna with 8 chains. cut = (chain, flop) ties that flop's SI low. The last flop of chain 7
    drives fft_ready and is reset unless ready_reset is false. macros adds that many symbol buffer macros
    on their own clock buffers, and late_macro buffers more in front of the last of them."""
    lines = ["module redm_antenna (clk, rst_n, scan_en, test_mode, fft_ready, scan_in, scan_out);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;", " output fft_ready;",
             " input [7:0] scan_in;", " output [7:0] scan_out;",
             " BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock));",
             " BUFx4_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));"]
    for chain in range(8):
        count = flops + (1 if chain == long_chain else 0)
        lines.append(" BUFx2_ASAP7_75t_L scan_in_buffer_%d (.A(scan_in[%d]), .Y(in_%d));" % (chain, chain, chain))
        previous = "in_%d" % chain
        for flop in range(count):
            name = "q_%d_%d" % (chain, flop)
            scan_input = "1'b0" if cut == (chain, flop) else previous
            data = "q_%d_%d" % ((chain + 1) % 8, flop % flops)
            if chain == 7 and flop == count - 1:
                data = "ready_d" if ready_reset else name
            lines.append(" %s \\u_stage%d.bits[%d]$_DFF_P_  (.CLK(clock), .D(%s), .SE(enable), .SI(%s), .QN(%s));"
                         % (FLOP, chain, flop, data, scan_input, name))
            previous = name
        lines.append(" BUFx4_ASAP7_75t_L scan_out_buffer_%d (.A(%s), .Y(scan_out[%d]));" % (chain, previous, chain))
    for macro in range(macros):
        source = "clk"
        if macro == macros - 1:
            for stage in range(late_macro):
                lines.append(" BUFx2_ASAP7_75t_L late_buffer_%d (.A(%s), .Y(late_%d));" % (stage, source, stage))
                source = "late_%d" % stage
        lines.append(" BUFx4_ASAP7_75t_L macro_clock_buffer_%d (.A(%s), .Y(macro_clock_%d));" % (macro, source, macro))
        lines.append(" fakeram_256x128 \\u_bank_h%d_b%d.u_macro  (.clk(macro_clock_%d));" % (macro // 4, macro % 4, macro))
    lines.append(" AND2x2_ASAP7_75t_L ready_gate (.A(rst_n), .B(%s), .Y(ready_d));" % previous)
    lines.append(" BUFx2_ASAP7_75t_L ready_buffer (.A(%s), .Y(fft_ready));" % previous)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top(latch=True, synchronizer=False, plain_flop=False, macros=0):
    """redm_top with 32 chains of one top flop, a lockup latch and a partition chain, and that many list
    macros."""
    lines = ["module redm_top (clk, pclk, rst_n, presetn, trst_n, scan_en, test_mode, scan_in, scan_out);",
             " input clk;", " input pclk;", " input rst_n;", " input presetn;", " input trst_n;",
             " input scan_en;", " input test_mode;", " input [31:0] scan_in;", " output [31:0] scan_out;",
             " BUFx4_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));"]
    for copy in range(4):
        inputs = ", ".join("to_%d" % (8 * copy + k) for k in reversed(range(8)))
        outputs = ", ".join("from_%d" % (8 * copy + k) for k in reversed(range(8)))
        lines.append(" redm_antenna u_antenna%d (.clk(clk), .rst_n(rst_n), .scan_en(enable), .test_mode(test_mode),"
                     " .scan_in({%s}), .scan_out({%s}));" % (copy, inputs, outputs))
    for chain in range(32):
        name = "\\u_segment.bits[%d]$_DFF_P_ " % chain
        if synchronizer and chain == 5:
            name = "\\u_apb_bridge.u_request_sync.first_stage$_DFF_P_ "
        lines.append(" %s %s (.CLK(clk), .D(t_%d), .SE(enable), .SI(scan_in[%d]), .QN(t_%d));"
                     % (FLOP, name, chain, chain, chain))
        if latch:
            lines.append(" DLLx1_ASAP7_75t_L lockup_%d (.CLK(clk), .D(t_%d), .Q(to_%d));" % (chain, chain, chain))
        else:
            lines.append(" BUFx2_ASAP7_75t_L hop_%d (.A(t_%d), .Y(to_%d));" % (chain, chain, chain))
        lines.append(" BUFx4_ASAP7_75t_L scan_out_buffer_%d (.A(from_%d), .Y(scan_out[%d]));" % (chain, chain, chain))
    for macro in range(macros):
        lines.append(" fakeram7_256x32 \\u_control.u_list_ring.u_ring_mem%d.u_macro  (.clk(clk));" % macro)
    if plain_flop:
        lines.append(" DFFHQNx1_ASAP7_75t_L \\u_control.state$_DFF_P_  (.CLK(clk), .D(state), .QN(state));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
