import argparse
import json


def worst(trace, key):
    checks = trace.get(key, {}).get("checks", [])
    return checks[0] if checks else None


def figures(path):
    """Start, path, capture clock, check, CRPR and slack of one path, in ps."""
    if path is None:
        return None
    source = path["source_path"]
    clock = path.get("target_clock_path") or []
    start = source[0]["arrival"] if source else 0.0
    return {
        "start": 1e12 * start,
        "path": 1e12 * (path["data_arrival_time"] - start),
        "clock": 1e12 * (clock[-1]["arrival"] if clock else 0.0),
        "check": 1e12 * path.get("margin", 0.0),
        "crpr": 1e12 * path.get("crpr", 0.0),
        "slack": 1e12 * path["slack"],
        "ends": f"{path['startpoint']} -> {path['endpoint']}",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="trace of the routed layout")
    parser.add_argument("--view", required=True, help="trace of the wrapper on the view")
    parser.add_argument("--groups", nargs="*")
    arguments = parser.parse_args()
    with open(arguments.layout) as source:
        layout = json.load(source)
    with open(arguments.view) as source:
        view = json.load(source)

    print(f"{'group':28s} {'':6s} {'start':>8s} {'path':>8s} {'clock':>8s} {'check':>8s} {'crpr':>7s} {'slack':>8s}")
    for key in layout:
        if arguments.groups and key.split()[0] not in arguments.groups:
            continue
        for name, trace in (("layout", layout), ("view", view)):
            row = figures(worst(trace, key))
            if row is None:
                print(f"{key:28s} {name:6s} no path")
                continue
            print(f"{key:28s} {name:6s} {row['start']:8.1f} {row['path']:8.1f} {row['clock']:8.1f} "
                  f"{row['check']:8.1f} {row['crpr']:7.1f} {row['slack']:8.1f}  {row['ends']}")


if __name__ == "__main__":
    main()
