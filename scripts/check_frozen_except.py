import json
import sys
import tomllib


def show(names):
    text = ", ".join(names[:10])
    if len(names) > 10:
        text += f" and {len(names) - 10} more"
    return text


def main(config_path, summary_path):
    try:
        with open(config_path, "rb") as handle:
            listed = tomllib.load(handle)["frozen"]["except"]
        with open(summary_path) as handle:
            removed = json.load(handle)["removed_cells"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL frozen except: cannot compare {config_path} with {summary_path}: {error!r}")
        return 1

    listed_set = set(listed)
    removed_set = set(removed)
    missing = [name for name in removed if name not in listed_set]
    extra = [name for name in listed if name not in removed_set]
    repeated = sorted({name for name in listed if listed.count(name) > 1})

    failed = False
    if missing:
        print(f"FAIL frozen except: {config_path} leaves out {len(missing)} of the removed cells: {show(missing)}")
        failed = True
    if extra:
        print(f"FAIL frozen except: {config_path} lists {len(extra)} cells that the edits keep: {show(extra)}")
        failed = True
    if repeated:
        print(f"FAIL frozen except: names listed more than once in {config_path}: {show(repeated)}")
        failed = True

    # The list is a copy of the edit generator's, so that a new copy shows
    # every change as a plain difference of the file.
    if not failed and listed != removed:
        first = next(index for index, (left, right) in enumerate(zip(listed, removed)) if left != right)
        print(f"FAIL frozen except: {config_path} lists the removed cells in another order, "
              f"from entry {first + 1} ({listed[first]}, the edits give {removed[first]})")
        failed = True

    if failed:
        return 1
    print(f"frozen except: the {len(listed)} names of {config_path} equal the cells removed in {summary_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_frozen_except.py SIGNOFF_CONFIG EDITS_SUMMARY")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
