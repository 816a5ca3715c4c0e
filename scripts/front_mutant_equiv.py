import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "tps_pkg.sv"
FRONT = ROOT / "rtl" / "tps_seq_front.sv"
RATIO = ROOT / "rtl" / "tps_seq_ratio.sv"
LOWER_TEST = "(x & ((25'd1 << m) - 25'd1)) != 25'd0"
CALLS = {"x": "ceil_log2(len_x2)", "y": "ceil_log2(len_y2)"}


def fail(message):
    print(f"FRONT-EQUIV FAIL: {message}")
    sys.exit(1)


# CHANGED COPY
# The copy gets its own ceil_log2 in which one bit of the lower-bits test is
# inverted for one value of m, as a mutant of that $reduce_bool input would be.
def changed_front(term, bit, sites):
    text = FRONT.read_text()
    start = text.find("  function automatic logic [4:0] ceil_log2(")
    end = text.find("endfunction", start) + len("endfunction")
    if start < 0 or text.count(LOWER_TEST) != 1:
        fail("ceil_log2 or its lower-bits test is not where this script expects it")
    changed = text[start:end].replace("ceil_log2(", "ceil_log2_changed(")
    flip = f"((m == {term}) ? (25'd1 << {bit}) : 25'd0)"
    changed = changed.replace(LOWER_TEST, f"((x & ((25'd1 << m) - 25'd1)) ^ {flip}) != 25'd0")
    text = text[:end] + "\n\n" + changed + text[end:]
    text = re.sub(r"\bmodule tps_seq_front\b", "module tps_seq_front_changed", text, count=1)
    for site in sites:
        if text.count(CALLS[site]) != 1:
            fail(f"call {CALLS[site]} is not where this script expects it")
        text = text.replace(CALLS[site], CALLS[site].replace("ceil_log2", "ceil_log2_changed"))
    return text


# PROOF
# Both copies share their inputs, and opt merges the logic they have in common,
# so the solver only sees the changed cone. Without the merge the induction step
# ran for 15 minutes without an answer. Induction closes after a few steps
# because the front is a pipeline without feedback.
def prove(work, term, bit, sites, steps, seconds):
    work.mkdir(parents=True, exist_ok=True)
    name = f"term{term}_bit{bit}_{''.join(sites)}"
    copy = work / f"{name}.sv"
    copy.write_text(changed_front(term, bit, sites))
    script = work / f"{name}.ys"
    script.write_text(
        f"read_slang {PACKAGE} {RATIO} {FRONT} {copy} --top tps_seq_front --top tps_seq_front_changed\n"
        "proc\n"
        "memory\n"
        "opt_clean\n"
        "miter -equiv -flatten -make_assert tps_seq_front tps_seq_front_changed miter\n"
        "hierarchy -top miter\n"
        "opt\n"
        "stat\n"
        f"sat -verify -prove-asserts -tempinduct -set-init-zero -maxsteps {steps} -show-inputs miter\n")
    log = work / f"{name}.log"
    try:
        run = subprocess.run(["yosys", "-l", str(log), "-q", "-s", str(script)], capture_output=True, text=True,
                             timeout=seconds)
    except subprocess.TimeoutExpired:
        return name, "undecided", f"no answer within {seconds} s"
    text = log.read_text() if log.exists() else run.stdout + run.stderr
    if run.returncode == 0 and "Induction step proven: SUCCESS!" in text:
        return name, "equivalent", "induction step proven"
    if "model found for base case: FAIL!" in text:
        return name, "different", f"counterexample from zeros in {log}"
    return name, "undecided", f"yosys exit {run.returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--term", type=int, default=7, help="m of the changed lower-bits test")
    parser.add_argument("--bit", type=int, default=8, help="inverted bit of that test's $reduce_bool input")
    parser.add_argument("--steps", type=int, default=8)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--out", default=str(ROOT / "build" / "front_equiv"))
    args = parser.parse_args()

    results = [prove(Path(args.out), args.term, args.bit, sites, args.steps, args.seconds)
               for sites in (["x"], ["y"], ["x", "y"])]
    for name, verdict, detail in results:
        print(f"{name:20s} {verdict:11s} {detail}")
    wrong = [name for name, verdict, _ in results if verdict != args.expect]
    if wrong:
        fail(f"{', '.join(wrong)} not {args.expect}")
    print(f"FRONT-EQUIV PASS: all {len(results)} copies {args.expect}")


if __name__ == "__main__":
    main()
