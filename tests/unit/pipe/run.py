#!/usr/bin/env python3
"""Builds and runs the pipe unit bench under Verilator."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "pipe")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the pipe's RTL")
    parser.add_argument("--clock-gate", type=Path, nargs="+",
                        default=[ROOT / "rtl" / "sdb_clock_gate.sv", ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.v"],
                        help="clock gate wrapper and cell model")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # vectors
    subprocess.run([sys.executable, str(HERE / "vectors.py"), "--out", str(build),
                    "--seed", str(args.seed), "--random", str(args.random)], check=True)
    count = sum(1 for _ in open(build / "vectors.hex"))

    # build
    sources = [args.rtl / f"{name}.sv" for name in ("sdb_decode", "sdb_area", "sdb_pack", "sdb_pipe")]
    sources += args.clock_gate
    sources.append(HERE / "sdb_pipe_tb.sv")
    for source in sources:
        if not source.is_file():
            sys.exit(f"missing source {source}")
    subprocess.run(["verilator", "--binary", "--timing", "-j", "3", "--timescale", "1ps/1ps", "--top-module", "sdb_pipe_tb",
                    "--Mdir", str(build / "obj_dir"), "-o", "sdb_pipe_tb", *map(str, sources)],
                   check=True, stdout=subprocess.DEVNULL)

    # run
    result = subprocess.run([str(build / "obj_dir" / "sdb_pipe_tb"), f"+vectors={build / 'vectors.hex'}",
                             f"+count={count}", f"+verilator+seed+{args.seed}"],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    if result.returncode != 0 or "PASS sdb_pipe unit bench" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
