import argparse
import importlib
import sys
from pathlib import Path


def fail(message):
    print(f"gate cases: FAIL: {message}")
    sys.exit(1)


def read_hex(path, count=None):
    if not path.is_file():
        fail(f"no file {path}")
    values = [int(line, 16) for line in path.read_text().split()]
    if count is not None and len(values) != count:
        fail(f"{path} holds {len(values)} lines, not {count}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Copies bench cases with the decision gate enabled in every "
                                                 "configuration set, and their expected words from the model.")
    parser.add_argument("--model", required=True, help="folder of the model and case generator")
    parser.add_argument("--cases", required=True, help="folder of the cases to copy")
    parser.add_argument("--names", nargs="+", required=True)
    parser.add_argument("--threshold", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 1 <= arguments.threshold <= 255:
        fail(f"threshold {arguments.threshold} is outside 1 to 255")

    sys.path.insert(0, str(Path(arguments.model).resolve()))
    model = importlib.import_module("icic_model")
    generator = importlib.import_module("make_cases")
    generator.CASES = Path(arguments.out)

    for name in arguments.names:
        folder = Path(arguments.cases) / name
        columns = read_hex(folder / "columns.hex")
        words = read_hex(folder / "config.hex", 4)
        configs = [(word & 0x1FF, (word >> 9) & 0x3FF, (word >> 19) & 0xF) for word in words]
        if any(word >> 23 for word in words):
            fail(f"{folder / 'config.hex'} already sets the decision gate")
        gated = [config + (arguments.threshold, 1) for config in configs]
        if generator.config_word(gated[0]) >> 23 != arguments.threshold | 0x100:
            fail("the case generator does not write the decision gate")

        # the gate must change some words, or the runs would not exercise it
        plain = model.run(columns, configs)
        result = model.run(columns, gated)
        if plain.counts(len(columns)) != result.counts(len(columns)):
            fail(f"{name}: the gate changes the counts")
        changed = sum(1 for before, after in zip(plain.words, result.words) if before != after)
        if changed == 0:
            fail(f"{name}: threshold {arguments.threshold} changes no output word")
        generator.write_case(name, columns, gated)
        print(f"gate cases: {name} at threshold {arguments.threshold}: {changed} of {len(result.words)} words "
              f"differ from the case with the gate off")


if __name__ == "__main__":
    main()
