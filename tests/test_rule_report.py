"""The rule report's count of clock-trunk wires off Metal4 and Metal5, on a small DEF written here.

The clock port drives a buf_16, which drives a buf_2, which drives a register: the first two nets are trunk, the
third is a leaf net. The clean design holds the trunk to Metal4 with via stacks down to the pins; each bad input
adds one wire.
"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

COMPONENTS = [
    ("u_spine", "sg13g2_buf_16", 20000, 3780),
    ("u_delay", "sg13g2_buf_2", 60000, 3780),
    ("u_flop", "sg13g2_dfrbpq_1", 100000, 3780),
]

CLEAN_ROUTES = {
    "clk": ["Metal4 ( 50000 40000 ) ( 50000 10000 ) ( 21000 * ) Via3_DV",
            "NEW Metal3 ( 21000 10000 ) Via2_VH",
            "NEW Metal2 ( 21000 10000 ) Via1_DV"],
    "clk_trunk": ["Metal4 ( 22000 10000 ) ( 61000 * ) Via3_DV",
                  "NEW Metal3 ( 61000 10000 ) Via2_VH",
                  "NEW Metal2 ( 61000 10000 ) Via1_DV",
                  "NEW Metal3 ( 22000 10000 ) Via2_VH",
                  "NEW Metal2 ( 22000 10000 ) Via1_DV RECT ( -100 -300 100 300 )"],
    "clk_leaf": ["Metal2 ( 62000 10000 ) ( 101000 * ) Via1_DV"],
}


def design(routes):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN small ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;",
             "ROW ROW_0 CoreSite 0 3780 N DO 400 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(COMPONENTS)} ;"]
    lines += [f"- {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in COMPONENTS]
    lines += ["END COMPONENTS", "PINS 1 ;",
              "- clk + NET clk + DIRECTION INPUT + USE CLOCK + PORT + LAYER Metal4 ( -100 -100 ) ( 100 100 )"
              " + PLACED ( 50000 100000 ) S ;",
              "END PINS", f"NETS {len(routes)} ;"]
    connections = {"clk": "( PIN clk ) ( u_spine A )", "clk_trunk": "( u_spine X ) ( u_delay A )",
                   "clk_leaf": "( u_delay X ) ( u_flop CLK )"}
    for net, route in routes.items():
        lines.append(f"- {net} {connections[net]} + USE CLOCK")
        lines.append("  + ROUTED " + "\n    ".join(route) + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def report(tmp_path, routes):
    path = tmp_path / "small.def"
    path.write_text(design(routes))
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "rule_report.py"), "--def", str(path),
                           "--settings", str(ROOT / "flow" / "settings.tcl")], capture_output=True, text=True)


def count(result):
    for line in result.stdout.splitlines():
        if line.startswith("trunk_segments_off_metal4_metal5 "):
            return int(line.split()[1])
    raise AssertionError(f"no trunk count in:\n{result.stdout}{result.stderr}")


def test_clean_trunk_passes(tmp_path):
    result = report(tmp_path, CLEAN_ROUTES)
    assert "trunk_nets 2 routed_trunk_nets 2" in result.stdout
    assert count(result) == 0
    assert result.returncode == 0, result.stdout + result.stderr


def test_short_metal2_wire_on_a_trunk_net_fails(tmp_path):
    routes = dict(CLEAN_ROUTES)
    routes["clk_trunk"] = CLEAN_ROUTES["clk_trunk"] + ["NEW Metal2 ( 61000 10000 ) ( 61000 11900 )"]
    result = report(tmp_path, routes)
    assert count(result) == 1
    assert "trunk clk_trunk Metal2 1.900" in result.stdout
    assert "longest 1.900 um on Metal2 of clk_trunk" in result.stdout
    assert result.returncode == 1


def test_wire_wholly_on_metal3_fails(tmp_path):
    routes = dict(CLEAN_ROUTES)
    routes["clk_trunk"] = ["Metal3 ( 22000 10000 ) ( 22000 10480 ) Via2_VH"]
    result = report(tmp_path, routes)
    assert count(result) == 1
    assert result.returncode == 1


def test_leaf_net_may_use_lower_layers(tmp_path):
    routes = dict(CLEAN_ROUTES)
    routes["clk_leaf"] = CLEAN_ROUTES["clk_leaf"] + ["NEW Metal3 ( 80000 10000 ) ( 80000 10400 )"]
    result = report(tmp_path, routes)
    assert count(result) == 0
    assert result.returncode == 0, result.stdout + result.stderr
