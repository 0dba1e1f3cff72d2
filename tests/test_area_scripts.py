import csv
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]

COMBINATIONAL = [
    ("buf_1", 2.0, ["A"], "X", "A"),
    ("inv_1", 1.0, ["A"], "Y", "!A"),
    ("nand2_1", 3.0, ["A", "B"], "Y", "!(A*B)"),
    ("a22oi_1", 4.0, ["A1", "A2", "B1", "B2"], "Y", "!((A1*A2)+(B1*B2))"),
    ("xor2_1", 5.0, ["A", "B"], "Y", "(A^B)"),
]


def combinational(name, area, inputs, output, function):
    pins = "".join(f"    pin ({pin}) {{ direction : input ; }}\n" for pin in inputs)
    # the output's attributes end at the line's end, without semicolons, as some Liberty files write them
    return (f"  cell ({name}) {{\n    area : {area} ;\n{pins}    pin ({output}) {{\n      direction : output\n"
            f"      function : \"{function}\"\n    }}\n  }}\n")


LIBERTY = "library (small) {\n  time_unit : \"1ns\" ;\n" + "".join(combinational(*cell) for cell in COMBINATIONAL) + """
  cell (dff_1) {
    area : 10.0 ;
    ff (IQ, IQN) { next_state : "D" ; clocked_on : "CLK" ; }
    pin (CLK) { direction : input ; }
    pin (D) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
  cell (sdff_1) {
    area : 14.0 ;
    ff (IQ, IQN) { next_state : "(SCE*SCD)+(!SCE*D)" ; clocked_on : "CLK" ; }
    pin (CLK) { direction : input ; }
    pin (D) { direction : input ; }
    pin (SCD) { direction : input ; }
    pin (SCE) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
  cell (tiehi) {
    area : 1.5 ;
    pin (L_HI) { direction : output ; function : "1" ; }
  }
  cell (fill_1) { area : 0.5 ; }
  cell (decap_4) { area : 2.0 ; }
  cell (gate_1) {
    area : 6.0 ;
    clock_gating_integrated_cell : "latch_posedge" ;
    pin (CLK) { direction : input ; }
    pin (GATE) { direction : input ; }
    pin (GCLK) { direction : output ; }
  }
  cell (ram) {
    area : 100.0 ;
    memory () { type : ram ; }
    pin (CLK) { direction : input ; }
    bus (ADDR) { direction : input ; }
    bus (DOUT) { direction : output ; }
  }
}
"""

# LEF sizes equal the Liberty areas but for a22oi_1, as in the kit
SIZES = {"buf_1": (1, 2), "inv_1": (0.5, 2), "nand2_1": (1.5, 2), "a22oi_1": (2.25, 2), "xor2_1": (2.5, 2),
         "dff_1": (5, 2), "sdff_1": (7, 2), "tiehi": (0.75, 2), "fill_1": (0.25, 2), "decap_4": (1, 2),
         "gate_1": (3, 2), "ram": (10, 10)}

NETLIST = r"""
/* small flat netlist */
module top(clk, in, en, out);
  input clk;
  input in;
  input en;
  output out;
  dff_1 \u_a.hold$_DFFE_PP_  (.CLK(clk), .D(\u_a.d ), .Q(\u_a.q ));
  a22oi_1 \u_a._1_  (.A1(\u_a.q ), .A2(\u_a.enb ), .B1(in), .B2(en), .Y(\u_a.muxn ));
  inv_1 \u_a._2_  (.A(\u_a.muxn ), .Y(\u_a.d ));
  inv_1 \u_a._3_  (.A(en), .Y(\u_a.enb ));
  dff_1 \u_lane[0].u_unit.count$_DFF_P_  (.CLK(clk), .D(\u_lane[0].u_unit.next ), .Q(\u_lane[0].u_unit.q ));
  xor2_1 \u_lane[0].u_unit._4_  (.A(\u_lane[0].u_unit.q ), .B(en), .Y(\u_lane[0].u_unit.next ));
  nand2_1 \u_lane[0].u_unit._5_  (.A(in), .B(en), .Y(\u_lane[0].u_unit.s ));
  buf_1 _6_ (.A(\u_a.q ), .X(out));
  gate_1 \u_clock_gate.u_gate  (.CLK(clk), .GATE(en), .GCLK(gclk));
  ram \u_sram_x.u_macro  (.CLK(clk), .ADDR({ in, en }), .DOUT({ \u_sram_x.d1 , \u_sram_x.d0  }));
  tiehi \u_sram_x._7_  (.L_HI(\u_sram_x.one ));
endmodule
"""

SETTINGS = """set die_width 20.0
set die_height 12.0
set keepout_width_share 0.20
set keepout_height_share 0.25
set site_name CoreSite
set scan_twins {
  dff_1  sdff_1
}
"""

FLOORPLAN = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 11 ;
    - u_a.hold sdff_1 ;
    - u_a._1_ a22oi_1 ;
    - u_a._2_ inv_1 ;
    - u_a._3_ inv_1 ;
    - u_lane[0].u_unit.count sdff_1 ;
    - u_lane[0].u_unit._4_ xor2_1 ;
    - u_lane[0].u_unit._5_ nand2_1 ;
    - _6_ buf_1 ;
    - u_clock_gate.u_gate gate_1 ;
    - u_sram_x.u_macro ram ;
    - u_sram_x._7_ tiehi ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 16000 0 ) ( 20000 4000 ) ;
END BLOCKAGES
END DESIGN
"""

FINAL = r"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
COMPONENTS 14 ;
    - u_a.hold\$_DFFE_PP_ sdff_1 + PLACED ( 0 0 ) N ;
    - u_a._1_ a22oi_1 + PLACED ( 1000 0 ) N ;
    - clkbuf_0_clk buf_1 + SOURCE TIMING + PLACED ( 2000 0 ) N ;
    - rebuffer1 buf_1 + SOURCE TIMING + PLACED ( 3000 0 ) N ;
    - remap2 nand2_1 + SOURCE TIMING + PLACED ( 4000 0 ) N ;
    - hold3 inv_1 + SOURCE TIMING + PLACED ( 5000 0 ) FS ;
    - u_a._1__4 tiehi + SOURCE TIMING + PLACED ( 6000 0 ) N ;
    - spare_r0c0_inv0 inv_1 + SOURCE DIST + FIXED ( 7000 0 ) N ;
    - FILLER_0_1 fill_1 + SOURCE DIST + PLACED ( 8000 0 ) N ;
    - DECAP_1 decap_4 + SOURCE DIST + PLACED ( 9000 0 ) N ;
    - u_sram_x.u_macro ram + FIXED ( 10000 2000 ) N ;
    - _7_ buf_1 + PLACED ( 0 2000 ) N ;
    - u_clock_gate.u_gate gate_1 + PLACED ( 1000 2000 ) N ;
    - clkbuf_1_gated inv_1 + SOURCE TIMING + PLACED ( 2000 2000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10000 12000 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( u_clock_gate.u_gate CLK ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0_clk X ) ( u_a.hold\$_DFFE_PP_ CLK ) ( u_sram_x.u_macro CLK ) + USE CLOCK ;
    - gclk ( u_clock_gate.u_gate GCLK ) ( clkbuf_1_gated A ) + USE CLOCK ;
    - mux_out ( u_a._1_ Y ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 100 ) ( 3000 100 )
      NEW Metal2 ( 3000 100 ) Via1_XY ;
    - buffered ( rebuffer1 X ) ( remap2 A ) ;
    - in ( PIN in ) ( hold3 A ) ( remap2 B ) ( u_a._1_ B1 ) ;
    - held ( hold3 Y ) ( u_a._1_ A1 ) ;
    - out ( PIN out ) ( _7_ X ) ;
    - one ( u_a._1__4 L_HI ) ( u_a._1_ B2 ) ;
END NETS
END DESIGN
"""


def lef_text():
    lines = ["VERSION 5.8 ;", "SITE CoreSite", "  CLASS CORE ;", "  SIZE 0.25 BY 2 ;", "END CoreSite"]
    for name, (width, height) in SIZES.items():
        kind = "BLOCK" if name == "ram" else "CORE SPACER" if name in ("fill_1", "decap_4") else "CORE"
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;", f"END {name}"]
    return "\n".join(lines) + "\nEND LIBRARY\n"


@pytest.fixture
def kit(tmp_path):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "small.lef").write_text(lef_text())
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    return tmp_path


def run(script, *args):
    return subprocess.run([sys.executable, str(ROOT / script), *map(str, args)], capture_output=True, text=True,
                          timeout=60)


def read_csv(path):
    with open(path) as stream:
        return {row["unit"]: row for row in csv.DictReader(stream)}


def area_report(kit, netlist, *extra):
    if isinstance(netlist, str):
        (kit / "top.v").write_text(netlist)
        netlist = kit / "top.v"
    return run("scripts/area_report.py", netlist, "--liberty", kit / "small.lib", "--lef", kit / "small.lef",
               "--settings", kit / "settings.tcl", "--csv", kit / "area.csv", *extra)


def test_area_report_classes(kit):
    netlist = kit / "top.v"
    netlist.write_text(NETLIST)
    (kit / "shift.txt").write_text("u_lane[0].u_unit._5_\n")
    result = area_report(kit, netlist, "--shift-cells", kit / "shift.txt")
    assert result.returncode == 0, result.stderr
    rows = read_csv(kit / "area.csv")
    assert rows["u_a"]["flop um2"] == "10.0"
    assert rows["u_a"]["hold mux cells"] == "2"
    assert rows["u_a"]["hold mux um2"] == "5.0"
    assert rows["u_a"]["buf/inv um2"] == "1.0"
    assert rows["u_lane[0]"]["hold mux cells"] == "0"
    assert rows["u_lane[0]"]["xor/adder um2"] == "5.0"
    assert rows["u_lane[0]"]["shifter um2"] == "3.0"
    assert rows["(top level)"]["buf/inv um2"] == "2.0"
    assert rows["u_clock_gate"]["clock gate um2"] == "6.0"
    assert rows["u_sram_x"]["SRAM um2"] == "100.0"
    assert rows["u_sram_x"]["other um2"] == "1.5"
    assert rows["SRAM wrappers"]["total um2"] == "101.5"
    assert rows["total"]["total um2"] == "143.5"
    assert "flops with a hold structure in front of D: 1 of 2" in result.stdout


def test_area_report_utilization(kit):
    netlist = kit / "top.v"
    netlist.write_text(NETLIST)
    floorplan = kit / "floorplan.def"
    floorplan.write_text(FLOORPLAN)
    result = area_report(kit, netlist, "--floorplan-def", floorplan)
    assert result.returncode == 0, result.stderr
    lines = {line.split("  ")[0]: line.split() for line in result.stdout.splitlines()
             if line.startswith(("Liberty areas", "LEF sizes", "floorplan DEF"))}
    # flops at the scan twin's 14 um2, 100 um2 of SRAM, 240 um2 of core less 4 x 4 um2 of keep-out
    assert lines["Liberty areas"][-4:] == ["51.5", "100.0", "224.0", "67.63"]
    assert lines["LEF sizes"][-4:] == ["52.0", "100.0", "224.0", "67.86"]
    assert lines["floorplan DEF"][-4:] == lines["LEF sizes"][-4:]
    assert "a22oi_1: Liberty area 4.0000 um2, LEF size 4.5000 um2" in result.stdout


def test_area_report_without_shift_cells(kit):
    assert area_report(kit, NETLIST).returncode == 0
    rows = read_csv(kit / "area.csv")
    assert rows["u_lane[0]"]["shifter um2"] == "0.0"
    assert rows["u_lane[0]"]["other um2"] == "3.0"


@pytest.mark.parametrize("change, message", [
    (("nand2_1 ", "nand3_1 "), "a cell of no Liberty file"),
    (("module top", "mod top"), "holds no module"),
])
def test_area_report_fails_on_bad_netlist(kit, change, message):
    result = area_report(kit, NETLIST.replace(*change))
    assert result.returncode != 0
    assert message in result.stderr


def test_area_report_fails_on_missing_input(kit):
    result = area_report(kit, kit / "missing.v")
    assert result.returncode != 0
    assert "cannot read the netlist" in result.stderr
    (kit / "shift.txt").write_text("u_lane[0].u_unit._9_\n")
    result = area_report(kit, NETLIST, "--shift-cells", kit / "shift.txt")
    assert result.returncode != 0
    assert "shift cells are not in the netlist" in result.stderr


def final_area(kit, layout):
    return run("scripts/final_area.py", layout, "--liberty", kit / "small.lib", "--lef", kit / "small.lef",
               "--clock", "clk", "--csv", kit / "final.csv")


def test_final_area_classes(kit):
    layout = kit / "final.def"
    layout.write_text(FINAL)
    result = final_area(kit, layout)
    assert result.returncode == 0, result.stderr
    rows = read_csv(kit / "final.csv")
    assert rows["u_a"]["register um2"] == "14.0"
    assert rows["u_a"]["logic um2"] == "4.5"
    assert rows["u_a"]["repair buf um2"] == "2.0"
    assert rows["u_a"]["repair logic um2"] == "3.0"
    assert rows["u_a"]["tie um2"] == "1.5"
    assert rows["(top level)"]["repair buf um2"] == "1.0"
    assert rows["(top level)"]["logic um2"] == "2.0"
    assert rows["(clock tree)"]["clock tree cells"] == "2"
    assert rows["(clock tree)"]["clock tree um2"] == "3.0"
    assert rows["(spares)"]["spare um2"] == "1.0"
    assert rows["u_clock_gate"]["clock gate um2"] == "6.0"
    assert rows["total"]["total um2"] == "38.0"
    assert "38.0 um2 in 11 cells" in result.stdout
    left_out = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines()
                if line.startswith(("fill", "decap", "macro"))}
    assert left_out == {"decap": ["1", "2.0"], "fill": ["1", "0.5"], "macro": ["1", "100.0"]}


@pytest.mark.parametrize("change, message", [
    (("- hold3 inv_1", "- hold3 inv_3"), "masters with no LEF view: inv_3"),
    (("+ PLACED ( 5000 0 ) FS ;", ";"), "1 components are not placed, such as hold3"),
    (("+ PLACED ( 5000 0 ) FS", "+ UNPLACED"), "not placed"),
])
def test_final_area_fails_on_bad_layout(kit, change, message):
    layout = kit / "final.def"
    assert change[0] in FINAL
    layout.write_text(FINAL.replace(*change))
    result = final_area(kit, layout)
    assert result.returncode != 0
    assert message in result.stderr


def test_final_area_fails_on_empty_or_missing_layout(kit):
    layout = kit / "final.def"
    start = FINAL.index("COMPONENTS 14 ;")
    end = FINAL.index("END COMPONENTS")
    layout.write_text(FINAL[:start] + "COMPONENTS 0 ;\n" + FINAL[end:])
    result = final_area(kit, layout)
    assert result.returncode != 0
    assert "the DEF has no components" in result.stderr
    result = final_area(kit, kit / "missing.def")
    assert result.returncode != 0
    assert "cannot read the DEF" in result.stderr


SUMS = r"""module top(clk, in);
  \$shl  #(.A_SIGNED(32'd0),.A_WIDTH(32'd2),.B_SIGNED(32'd0),.B_WIDTH(32'd1),.Y_WIDTH(32'd2)) _1_ (.A(\u_s/a ),.B(\u_s/b ),.Y(\op$.7.y ));
endmodule
"""

BOXED = r"""module top(clk, in);
  input clk;
  input [2:0] in;
  wire [2:0] \op$.7.a ;
  wire [1:0] \op$.7.y ;
  wire [9:0] _10_;
  wire [1:0] \u_s/a ;
  \$dff  #(.WIDTH(32'd1)) _2_ (.CLK(clk),.D(in[0]),.Q(\u_s/a [0]));
  \$dff  #(.WIDTH(32'd1)) _3_ (.CLK(clk),.D(in[1]),.Q(\u_s/a [1]));
  \$dff  #(.WIDTH(32'd1)) _4_ (.CLK(clk),.D(in[2]),.Q(\u_s/b ));
  assign \op$.7.a  = { \u_s/b , \u_s/a [1], \u_s/a [0] };
assign _10_[0]=\u_s/a [0]&~\u_s/b ;
assign _10_[1]=\u_s/a [1]&~\u_s/b ;
assign _10_[2]=\u_s/a [0]&\u_s/b ;
assign _10_[3]=~_10_[1]&~_10_[2];
assign _10_[4]=~_10_[3];
  assign \op$.7.y  = { _10_[4], _10_[0] };
assign _10_[5]=_10_[4]^\u_s/a [0];
endmodule
"""

FINAL_NETLIST = r"""module top(clk, in);
  input clk;
  input [2:0] in;
  dff_1 \u_s.a[0]$_DFF_P_  (.CLK(clk), .D(in[0]), .Q(\u_s.a[0] ));
  dff_1 \u_s.a[1]$_DFF_P_  (.CLK(clk), .D(in[1]), .Q(\u_s.a[1] ));
  dff_1 \u_s.b$_DFF_P_  (.CLK(clk), .D(in[2]), .Q(\u_s.b ));
  inv_1 \u_s._1_  (.A(\u_s.b ), .Y(\u_s.bn ));
  nand2_1 \u_s._2_  (.A(\u_s.a[0] ), .B(\u_s.bn ), .Y(\u_s.y0n ));
  inv_1 \u_s._3_  (.A(\u_s.y0n ), .Y(\u_s.y0 ));
  a22oi_1 \u_s._4_  (.A1(\u_s.a[1] ), .A2(\u_s.bn ), .B1(\u_s.a[0] ), .B2(\u_s.b ), .Y(\u_s.y1n ));
  xor2_1 \u_s._5_  (.A(\u_s.y1n ), .B(\u_s.a[0] ), .Y(\u_s.z ));
endmodule
"""

REGISTERS = """# source\tfate\tinstance\tpin\tpolarity\tdetail
u_s/a[0]\tkept\tu_s/a[0]$_DFF_P_\tQ\tsame\t-
u_s/a[1]\tkept\tu_s/a[1]$_DFF_P_\tQ\tsame\t-
u_s/b\tkept\tu_s/b$_DFF_P_\tQ\tsame\t-
"""


def shift_cells(kit, boxed=BOXED, registers=REGISTERS):
    stages = kit / "stages"
    stages.mkdir(exist_ok=True)
    (stages / "ladder.txt").write_text("stage\tsums\tsums.v\ttop\nstage\tadders\tadders.v\ttop\n")
    (stages / "sums.v").write_text(SUMS)
    (stages / "adders.v").write_text(boxed)
    (kit / "registers.tsv").write_text(registers)
    (kit / "final.v").write_text(FINAL_NETLIST)
    return run("tools/shift_cells.py", kit / "final.v", "--stages", stages, "--registers", kit / "registers.tsv",
               "--liberty", kit / "small.lib", "--out", kit / "shift.txt")


def test_shift_cells(kit):
    result = shift_cells(kit)
    assert result.returncode == 0, result.stderr
    # the inverter of the shift amount stands at the box's input, and the xor behind its output
    assert (kit / "shift.txt").read_text().split() == ["u_s._2_", "u_s._3_", "u_s._4_"]


@pytest.mark.parametrize("boxed, registers, message", [
    (BOXED.replace(r"assign \op$.7.y", r"assign \op$.6.y"), REGISTERS, "bounds of every shift operator"),
    (BOXED, REGISTERS.replace("u_s/b\tkept", "u_s/b\tkapt"), "u_s.b$_DFF_P_ is not in the register list"),
])
def test_shift_cells_fails_on_bad_input(kit, boxed, registers, message):
    result = shift_cells(kit, boxed, registers)
    assert result.returncode != 0
    assert message in result.stderr
