import argparse
import os
import re
import subprocess
import sys

CHECK = "flow/check_floorplan.tcl"


def run_check(stage, def_file, plan):
    env = dict(os.environ, PNR_CHECK_STAGE=stage, PNR_CHECK_DEF=def_file, PNR_CHECK_PLAN=plan)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", CHECK],
                            env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def flip_macro(text):
    pattern = re.compile(r"(- u_kbuf1\S* RM_IHPSG13_\S+ \+ FIXED \( \d+ \d+ \) )FS")
    assert pattern.search(text), "u_kbuf1 not found facing north"
    return pattern.sub(r"\1N", text, count=1)


def move_pin(text):
    pattern = re.compile(r"(- rx0_valid .*?\+ (?:FIXED|PLACED) \( )\d+ \d+( \) N)", re.S)
    assert pattern.search(text), "rx0_valid not found"
    return pattern.sub(r"\g<1>400000 100\2", text, count=1)


def net_pins(text):
    start, end = section(text, "NETS")
    pins = {}
    for match in re.finditer(r"^    - (\S+)(.*?);$", text[start:end], re.M | re.S):
        pins[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return pins


def rename_chain_end(text):
    pins = net_pins(text)
    by_pin = {}
    for net, members in pins.items():
        for inst, pin in members:
            by_pin[(inst, pin)] = net
    net = by_pin[("PIN", "scan_out[8]")]
    while True:
        drivers = [inst for inst, pin in pins[net] if pin in ("Q", "X", "Y")]
        assert drivers, f"no driver on {net}"
        inst = drivers[0]
        if ("%s" % inst, "Q") in by_pin and by_pin[(inst, "Q")] == net:
            break
        net = by_pin[(inst, "A")]
    renamed = inst.replace("$", "_") + "_stage1_q"
    return text.replace(inst + " ", renamed + " ")


def intrude(text):
    macro = re.search(r"- (?:g_stab\.)?u_stab1\S* RM_IHPSG13_\S+ \+ FIXED \( (\d+) (\d+) \)", text)
    x, y = int(macro.group(1)) - 5000, int(macro.group(2)) + 40000
    x -= x % 480
    y -= y % 3780
    pattern = re.compile(r"(- \S+ sg13g2_inv_1 \+ (?:SOURCE \S+ \+ )?PLACED \( )\d+ \d+( \) \w+ ;)")
    assert pattern.search(text), "no inverter to move"
    return pattern.sub(rf"\g<1>{x} {y}\2", text, count=1)


def chip_layer(text):
    start, end = section(text, "SPECIALNETS")
    body = text[start:end].replace("TopMetal1", "TopMetal2", 1)
    return text[:start] + body + text[end:]


def wire_on_chip_layer(text):
    start, end = section(text, "NETS")
    body = text[start:end]
    match = re.search(r"(\+ ROUTED |NEW )Metal4 ", body)
    assert match, "no Metal4 wire"
    body = body[:match.start()] + match.group(1) + "TopMetal2 " + body[match.end():]
    return text[:start] + body + text[end:]


def shrink_core(text):
    rows = list(re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) .*$", text, re.M))
    assert rows, "no rows"
    top = max(int(row.group(2)) for row in rows)
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) > top - 200000))


def move_macros(text, names, dx, dy):
    for name in names:
        pattern = re.compile(rf"(- {re.escape(name)} RM_IHPSG13_\S+ \+ FIXED \( )(\d+) (\d+)( \))")
        match = pattern.search(text)
        assert match, f"{name} not found"
        x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
        text = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]
    return text


def die_height(text):
    match = re.search(r"^DIEAREA \( 0 0 \) \( \d+ (\d+) \) ;", text, re.M)
    assert match, "no die area"
    return int(match.group(1))


def move_port(text, name, x, y):
    pattern = re.compile(rf"(- {re.escape(name)} .*?\+ (?:FIXED|PLACED) \( )\d+ \d+( \) N)", re.S)
    assert pattern.search(text), f"{name} not found"
    return pattern.sub(rf"\g<1>{x} {y}\2", text, count=1)


# A group macro 40 sites off the east edge
def macro_off_edge(text):
    return move_macros(text, ["g_stab.u_stab2.u_mem"], -19200, 0)


# The first stream-table channel one row narrower than planned
def narrow_channel(text):
    return move_macros(text, ["g_stab.u_stab1.u_mem"], 0, 3780)


# The stream group 220 um down, 9.69 um from the key group
def groups_close(text):
    names = re.findall(r"- (g_\w+\.u_\w+\.u_mem) RM_IHPSG13_", text)
    assert len(names) == 6, f"{len(names)} stream-group macros"
    return move_macros(text, names, 0, -220000)


# A key buffer under a name that no group holds
def loose_macro(text):
    assert "u_kbuf3.u_mem " in text, "u_kbuf3 not found"
    return text.replace("u_kbuf3.u_mem", "u_kbuf9.u_mem")


# The ninth handle bit from the east edge to the north edge
def dsc_on_north(text):
    return move_port(text, "dsc_handle[8]", 400000, die_height(text) - 100)


# A configuration pin on the north edge over the stream group
def cfg_over_group(text):
    return move_port(text, "cfg_in_valid", 1200000, die_height(text) - 360)


FAULTS = [
    ("macro_orientation", "place", flip_macro, "FAIL macros:u_kbuf1:orientation"),
    ("pin_side", "place", move_pin, "FAIL pins:sides"),
    ("chain_end", "place", rename_chain_end, "FAIL scan:chain8"),
    ("halo", "place", intrude, "FAIL keepout:cells"),
    ("chip_layer", "place", chip_layer, "FAIL layers"),
    ("utilization", "floorplan", shrink_core, "FAIL floorplan:utilization"),
    ("routed_pin_side", "routed", move_pin, "FAIL pins:sides"),
    ("routed_wire_layer", "routed", wire_on_chip_layer, "FAIL layers"),
]

# A layout of macro groups keeps the released faults that apply to it.
GROUP_FAULTS = [fault for fault in FAULTS if fault[1] != "routed"] + [
    ("group_edge", "place", macro_off_edge, "FAIL macros:g_stab.u_stab2:edge"),
    ("group_channel", "place", narrow_channel, "FAIL macros:g_stab.u_stab0:channel"),
    ("groups_apart", "place", groups_close, "FAIL groups:stream/key:apart"),
    ("loose_macro", "place", loose_macro, "FAIL macros:grouped"),
    ("dsc_side", "place", dsc_on_north, "FAIL pins:sides"),
    ("cfg_region", "place", cfg_over_group, "FAIL pins:sides"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", help="a routed layout, checked in the routed mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--faults", choices=["stack", "groups"], default="stack",
                        help="the released macro stack's faults, or a layout of macro groups")
    parser.add_argument("--plan", help="the floorplan log, by default beside the floorplan DEF")
    args = parser.parse_args()
    plan = args.plan or os.path.join(os.path.dirname(args.floorplan), "1_floorplan.log")
    os.makedirs(args.work, exist_ok=True)
    sources = {"floorplan": args.floorplan, "place": args.placed}
    if args.routed:
        sources["routed"] = args.routed
    else:
        print("note: no routed layout given, the routed mode's faults are not run")
    passed = failed = 0

    for stage, source in sources.items():
        status, output = run_check(stage, source, plan)
        if status == 0 and "FAIL" not in output:
            passed += 1
            print(f"ok   clean {stage} layout passes")
        else:
            failed += 1
            print(f"FAIL clean {stage} layout does not pass:\n{output}")

    for name, stage, plant, expected in (GROUP_FAULTS if args.faults == "groups" else FAULTS):
        if stage not in sources:
            continue
        with open(sources[stage]) as handle:
            text = handle.read()
        try:
            planted = plant(text)
        except (AssertionError, KeyError, ValueError) as error:
            failed += 1
            print(f"FAIL {name}: fault could not be planted ({error})")
            continue
        path = os.path.join(args.work, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(planted)
        status, output = run_check(stage, path, plan)
        if status != 0 and expected in output:
            passed += 1
            print(f"ok   {name}: {expected}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {status}, no '{expected}' in the check's output")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
