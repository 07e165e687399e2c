import argparse
import subprocess
import sys
import time
from pathlib import Path


class NetlistCheck:
    def __init__(self, title):
        self.title = title

    def fail(self, message):
        print(f"{self.title} FAIL: {message}")
        sys.exit(1)

    def parse_arguments(self, parser):
        parser.add_argument("--netlist", type=Path, required=True)
        parser.add_argument("--cells", type=Path, required=True)
        parser.add_argument("--models", type=Path, nargs="+", required=True)
        parser.add_argument("--bench", type=Path, required=True)
        parser.add_argument("--work", type=Path, required=True)
        parser.add_argument("--timeout", type=int, default=600)
        args = parser.parse_args()

        for path in [args.netlist, args.cells, args.bench, *args.models]:
            if not path.is_file():
                self.fail(f"no file {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        return args

    def run(self, command, log, timeout):
        started = time.monotonic()
        try:
            with open(log, "w") as output:
                result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            self.fail(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            self.fail(f"{command[0]} could not start: {error}")
        return result.returncode, time.monotonic() - started

    def compile(self, args, image, tops, sources=(), includes=()):
        # The bench folder is on the include path for the clock generator
        # that both benches share.
        image.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-o", str(image), "-I", str(args.bench.parent)]
        for folder in includes:
            command += ["-I", str(folder)]
        for top in tops:
            command += ["-s", top]
        command += [str(args.bench), *map(str, sources), *map(str, args.models), str(args.cells), str(args.netlist)]
        log = args.work / "compile.log"
        status, seconds = self.run(command, log, args.timeout)
        if status != 0 or not image.is_file():
            self.fail(f"iverilog stopped with status {status}, see {log}")
        print(f"compiled in {seconds:.0f} s")

    def simulate(self, args, image, shown):
        log = args.work / "simulate.log"
        status, seconds = self.run(["vvp", "-n", str(image)], log, args.timeout)
        output = log.read_text().splitlines()
        for line in output:
            if shown(line) or line.startswith(self.title):
                print(line)
        print(f"simulated in {seconds:.0f} s")
        verdicts = [line for line in output if line.startswith(self.title)]
        if status != 0 or len(verdicts) != 1 or not verdicts[0].startswith(f"{self.title} PASS"):
            self.fail(f"the simulation did not pass (vvp status {status}), see {log}")
