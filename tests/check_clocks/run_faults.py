import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = "flow/check_clocks.tcl"
CORNERS = ("slow", "typ", "fast")


def run_check(def_file, spef_stem, sdc):
    env = dict(os.environ, CHECK_CLOCKS_DEF=def_file, CHECK_CLOCKS_SPEF_STEM=spef_stem, CHECK_CLOCKS_SDC=sdc)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", CHECK],
                            env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def slow_wires(text):
    text, count = re.subn(r"^\*C_UNIT \S+ PF$", "*C_UNIT 15 PF", text, count=1, flags=re.M)
    assert count == 1, "no C_UNIT line"
    return text


def slow_clock_pin(text, macro, resistance, capacitance):
    # The wires that end at MACRO's A_CLK pin get RESISTANCE ohm each and the
    # pin CAPACITANCE pF, so that its clock arrives late.
    match = re.search(rf"^\*(\d+) {macro}\\?\.u_mem$", text, re.M)
    assert match, f"{macro}.u_mem not in the name map"
    pin = rf"\*{match.group(1)}:A_CLK"
    net = re.search(rf"^\*D_NET \S+ \S+\n\*CONN\n(?:\*[IP] .*\n)*?\*I {pin} I", text, re.M)
    assert net, f"no net reaches {macro}.u_mem/A_CLK"
    start = net.start()
    end = text.index("*END", start)
    body, count = re.subn(rf"^(\d+ \S+ {pin} )\S+$", rf"\g<1>{resistance}", text[start:end], flags=re.M)
    assert count >= 1, f"no resistor ends at {macro}.u_mem/A_CLK"
    body, count = re.subn(rf"^(\d+ {pin} )\S+$", rf"\g<1>{capacitance}", body, flags=re.M)
    assert count == 1, f"no capacitance at {macro}.u_mem/A_CLK"
    return text[:start] + body + text[end:]


def slow_macro_leaf(text):
    # u_kbuf0's write clock over a nanosecond late, yet within the insertion
    # limit
    return slow_clock_pin(text, "u_kbuf0", 40000, 0.04)


def slow_core_leaf(text):
    # u_stab0's clock about 0.5 ns late: over a speed grade's core skew
    # bound, within the 0.6 ns
    return slow_clock_pin(text, "u_stab0", 15000, 0.03)


def plant(work, name, spef_stem, change):
    stem = os.path.join(work, name, "final")
    os.makedirs(os.path.dirname(stem), exist_ok=True)
    for corner in CORNERS:
        target = f"{stem}_{corner}.spef"
        if change is None:
            continue
        with open(f"{spef_stem}_{corner}.spef") as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(change(text))
    return stem


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="SPEF stem, without _CORNER.spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    shutil.rmtree(args.work, ignore_errors=True)

    cases = [
        ("clean", args.spef, 0, None),
        ("slow_wires", plant(args.work, "slow_wires", args.spef, slow_wires), 1, "insertion over"),
        ("slow_macro_leaf", plant(args.work, "slow_macro_leaf", args.spef, slow_macro_leaf), 1, "skew over"),
        ("slow_macro_slew", os.path.join(args.work, "slow_macro_leaf", "final"), 1, "slew over 0.150 ns at u_kbuf0"),
        ("missing_spef", plant(args.work, "missing_spef", args.spef, None), 1, "no file"),
    ]
    core_skew = os.environ.get("CHECK_CLOCKS_CORE_SKEW")
    if core_skew:
        cases.append(("slow_core_leaf", plant(args.work, "slow_core_leaf", args.spef, slow_core_leaf), 1,
                      f"skew over {float(core_skew):g} ns"))
    passed = failed = 0
    for name, stem, expected, says in cases:
        status, output = run_check(args.def_file, stem, args.sdc)
        ok = (status == 0) == (expected == 0) and (says is None or says in output)
        with open(os.path.join(args.work, f"{name}.log"), "w") as handle:
            handle.write(output)
        print(f"{'PASS' if ok else 'FAIL'} {name}: check_clocks exit {status}, expected {'0' if expected == 0 else 'non-zero'}")
        if not ok:
            print(output[-2000:])
        passed += ok
        failed += not ok
    print(f"test_check_clocks: {passed} passed, {failed} failed")
    sys.exit(failed > 0)


if __name__ == "__main__":
    main()
