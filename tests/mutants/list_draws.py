"""List the mutant draws of tests/mutants/draws.mk, one line a draw.

Each folder is a sign-off output folder of a mutants-only run. The line
gives the level, the seed, the mutants caught in the draw over all modules
and in control logic, and the bars. A folder without mutants/mutants.csv,
a row whose draw or verdict is not known, or a draw without the full
number of counted mutants fails the listing.
"""
import csv
import pathlib
import sys

BARS = {"all": (26, 30), "control": (14, 20)}
COUNTED = {"caught", "survived"}
NOT_COUNTED = {"set aside", "proved", "replaced", "equivalent"}


def count(folder):
    path = pathlib.Path(folder) / "mutants" / "mutants.csv"
    if not path.is_file():
        raise SystemExit(f"FAIL {folder}: no mutants/mutants.csv")
    result = {draw: [0, 0] for draw in BARS}
    survivors = []
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            draw, verdict = row.get("draw"), row.get("verdict")
            if draw not in BARS:
                raise SystemExit(f"FAIL {path}: unknown draw {draw!r} in row {row.get('number')}")
            if verdict in COUNTED:
                result[draw][1] += 1
                if verdict == "caught":
                    result[draw][0] += 1
                else:
                    survivors.append(row["number"])
            elif verdict not in NOT_COUNTED:
                raise SystemExit(f"FAIL {path}: unknown verdict {verdict!r} in row {row.get('number')}")
    for draw, (_, size) in BARS.items():
        if result[draw][1] != size:
            raise SystemExit(f"FAIL {path}: {result[draw][1]} counted mutants in draw {draw}, expected {size}")
    return result, survivors


def main(folders):
    below = 0
    print(f"{'level':<26} {'seed':>4} {'all':>7} {'control':>8}  survivors")
    for folder in folders:
        level = pathlib.Path(folder).parent.name
        seed = pathlib.Path(folder).name.removeprefix("seed")
        result, survivors = count(folder)
        marks = []
        for draw, (bar, size) in BARS.items():
            if result[draw][0] < bar:
                marks.append(f"{draw} below {bar}")
        below += bool(marks)
        caught_all = f"{result['all'][0]}/{BARS['all'][1]}"
        caught_control = f"{result['control'][0]}/{BARS['control'][1]}"
        print(f"{level:<26} {seed:>4} {caught_all:>7} {caught_control:>8}  "
              f"{' '.join(survivors) or '-'}{'  (' + ', '.join(marks) + ')' if marks else ''}")
    print(f"{len(folders)} draws, {below} below a bar")


if __name__ == "__main__":
    main(sys.argv[1:])
