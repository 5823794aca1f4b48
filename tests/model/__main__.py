"""Command line of the reference model."""

import argparse
import sys
import unittest
from pathlib import Path

from . import checker, emulate, engine_stimulus, requests, scenario, vectors



def selftest():
    suite = unittest.defaultTestLoader.discover(str(Path(__file__).parent), pattern="test_*.py",
                                                top_level_dir=str(Path(__file__).parents[2]))
    result = unittest.TextTestRunner(verbosity=1).run(suite)
    failed = len(result.failures) + len(result.errors)
    if result.testsRun == 0:
        print("no model tests were found")
        failed += 1
    print(f"model: {result.testsRun - failed} passed, {failed} failed")
    return failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tests.model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest", help="run the model's own tests")
    build = commands.add_parser("build", help="write stimulus and frame records of a scenario")
    build.add_argument("case")
    build.add_argument("out")
    build.add_argument("--variant", choices=("A", "B"), default="A")
    build.add_argument("--payload-bytes", type=int, default=256)
    build.add_argument("--engine", action="store_true", help="also write the engine's request stimulus")
    check = commands.add_parser("check", help="check a testbench log against the model")
    check.add_argument("out")
    req = commands.add_parser("requests", help="check the engine requests of a receive-path run")
    req.add_argument("out")
    emu = commands.add_parser("emulate", help="write the log of an ideal engine")
    emu.add_argument("out")
    emu.add_argument("--corrupt", default=None)
    vec = commands.add_parser("vectors", help="write unit test vectors")
    vec.add_argument("kind", choices=sorted(vectors.WRITERS))
    vec.add_argument("out")
    vec.add_argument("--variant", choices=("A", "B"), default="A")
    vec.add_argument("--payload-bytes", type=int, default=256)
    args = parser.parse_args(argv)

    if args.command == "selftest":
        return 0 if selftest() else 1
    if args.command == "build":
        try:
            scenario.build(args.case, args.out, args.variant, args.payload_bytes)
            if args.engine:
                engine_stimulus.translate(args.out)
        except scenario.ScenarioError as error:
            print(f"{args.case}: {error}", file=sys.stderr)
            return 2
        return 0
    if args.command == "check":
        return 0 if checker.check(args.out) else 1
    if args.command == "requests":
        return 0 if requests.check(args.out) else 1
    if args.command == "emulate":
        emulate.emulate(args.out, args.corrupt)
        return 0
    if args.command == "vectors":
        vectors.WRITERS[args.kind](args.out, args.variant, args.payload_bytes)
        return 0
    return 2


if __name__ == "__main__":
    sys.exit(main())
