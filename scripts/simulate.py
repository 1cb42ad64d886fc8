import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAKEFILE = ROOT / "tools" / "sim.mk"

# The kit's SRAM models print every access.
MEMORY_TRACE = re.compile(r"^\s*\d+\s+(Reading|Writing|WARNING: Writing and reading)\b")


def simulate(top, sources, plusargs, log, seed=1, defines=()):
    command = ["make", "-s", "--no-print-directory", "-f", str(MAKEFILE), "sim-run",
               f"SIM_TOP={top}",
               "SIM_SOURCES=" + " ".join([f"-D{define}" for define in defines] + [str(source) for source in sources]),
               "SIM_PLUSARGS=" + " ".join(plusargs),
               f"SIM_SEED={seed}"]
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, time.monotonic() - start


def bench_lines(log, errors_shown=10):
    """What the testbench printed, without memory traces and with the first errors only."""
    lines = []
    errors = 0
    lines_of_error = 0
    for line in log.read_text(errors="replace").splitlines():
        if MEMORY_TRACE.match(line) or "warning" in line:
            continue
        if line.startswith("ERROR"):
            errors += 1
            lines_of_error = 2
        if lines_of_error > 0:
            lines_of_error -= 1
            if errors > errors_shown:
                continue
        lines.append(line)
    if errors > errors_shown:
        lines.append(f"({errors - errors_shown} more errors in {log})")
    return lines
