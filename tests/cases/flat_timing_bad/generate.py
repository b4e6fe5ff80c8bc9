import sys
out = sys.argv[1]
chain = 80

# SLICE: two flops and a buffer each way
slice_v = """module ldr_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buf;
  wire first_qn;
  wire second_d;
  wire second_qn;
  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(d_buf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(d_buf), .QN(first_qn));
  BUFx2_ASAP7_75t_R u_mid (.A(first_qn), .Y(second_d));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(second_d), .QN(second_qn));
  BUFx2_ASAP7_75t_R u_out (.A(second_qn), .Y(q));
endmodule
"""
open(out + "/ldr_slice.v", "w").write(slice_v)

lines = ["module ldr_top (clk, reg_clk, scan_en, scan_mode, data_in, data_out);",
         "  input clk;", "  input reg_clk;", "  input scan_en;", "  input scan_mode;", "  input data_in;", "  output data_out;"]
wires = ["launch_qn"] + ["chain_%d" % i for i in range(chain)] + ["slice_q_%d" % i for i in range(4)] + ["capture_qn"]
lines += ["  wire %s;" % w for w in wires]
lines.append("  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(data_in), .QN(launch_qn));")
previous = "launch_qn"
for i in range(chain):
    lines.append("  BUFx2_ASAP7_75t_R u_slow_%d (.A(%s), .Y(chain_%d));" % (i, previous, i))
    previous = "chain_%d" % i
for i in range(4):
    lines.append("  ldr_slice u_slice%d (.clk(clk), .d(%s), .q(slice_q_%d));" % (i, previous, i))
    previous = "slice_q_%d" % i
lines.append("  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(%s), .QN(capture_qn));" % previous)
lines.append("  BUFx2_ASAP7_75t_R u_data_out (.A(capture_qn), .Y(data_out));")
lines.append("endmodule")
open(out + "/ldr_top.v", "w").write("\n".join(lines) + "\n")

def spef(design, nets):
    text = ['*SPEF "IEEE 1481-1998"', '*DESIGN "%s"' % design, '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
            '*DESIGN_FLOW "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
            '*T_UNIT 1 NS', '*C_UNIT 1 FF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    for name, driver, loads in nets:
        text.append("*D_NET %s 0.5" % name)
        text.append("*CONN")
        for node, kind in [(driver, "O")] + [(load, "I") for load in loads]:
            prefix = "*P" if ":" not in node else "*I"
            direction = {"O": "I", "I": "O"}[kind] if prefix == "*P" else kind
            text.append("%s %s %s" % (prefix, node, direction))
        text.append("*CAP")
        text.append("1 %s 0.5" % driver)
        text.append("*RES")
        for index, load in enumerate(loads, 1):
            text.append("%d %s %s 5.0" % (index, driver, load))
        text.append("*END")
        text.append("")
    return "\n".join(text)

slice_nets = [("d", "d", ["u_in:A"]), ("d_buf", "u_in:Y", ["u_first:D"]), ("first_qn", "u_first:QN", ["u_mid:A"]),
              ("second_d", "u_mid:Y", ["u_second:D"]), ("second_qn", "u_second:QN", ["u_out:A"]), ("q", "u_out:Y", ["q"]),
              ("clk", "clk", ["u_first:CLK", "u_second:CLK"])]
open(out + "/ldr_slice.spef", "w").write(spef("ldr_slice", slice_nets))

top_nets = [("clk", "clk", ["u_launch:CLK", "u_capture:CLK"] + ["u_slice%d:clk" % i for i in range(4)]),
            ("data_in", "data_in", ["u_launch:D"])]
previous = "u_launch:QN"
names = ["launch_qn"] + ["chain_%d" % i for i in range(chain)]
sinks = ["u_slow_%d:A" % i for i in range(chain)] + ["u_slice0:d"]
drivers = ["u_launch:QN"] + ["u_slow_%d:Y" % i for i in range(chain)]
top_nets += [(n, d, [l]) for n, d, l in zip(names, drivers, sinks)]
for i in range(4):
    top_nets.append(("slice_q_%d" % i, "u_slice%d:q" % i, ["u_slice%d:d" % (i + 1) if i < 3 else "u_capture:D"]))
top_nets += [("capture_qn", "u_capture:QN", ["u_data_out:A"]), ("data_out", "u_data_out:Y", ["data_out"])]
open(out + "/ldr_top.spef", "w").write(spef("ldr_top", top_nets))
