import pathlib
import sys

# activity of small_block.def in the simulator's form: the clock runs in every phase and the data
# follows the beat rate, so idle keeps all the clock power of full rate
DURATION = 100_000_000
PERIOD = 8510
CYCLES = DURATION // PERIOD
HALF = DURATION // 2

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for phase, toggles in {"full": CYCLES, "half": CYCLES // 2, "idle": 0}.items():
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {DURATION})", "(INSTANCE pda_tb", "(INSTANCE dut", "(NET"]
    for net in ["clk", "clock_tree"]:
        lines.append(f"({net} (T0 {HALF}) (T1 {HALF}) (TX 0) (TC {2 * CYCLES}))")
    lines.append(f"(rst_n (T0 0) (T1 {DURATION}) (TX 0) (TC 0))")
    for net in ["data", "q0", "q1", "q2", "q3"]:
        lines.append(f"({net} (T0 {HALF}) (T1 {HALF}) (TX 0) (TC {toggles}))")
    lines += [")", ")", ")", ")"]
    (folder / f"{phase}.saif").write_text("\n".join(lines) + "\n")
