import json
import sys
import tomllib
from pathlib import Path

BASIS = {"mode": "func", "corner": "TT", "workload": "test=workload", "from_ns": 0, "to_ns": 5256}
PARTITION_INSTANCE = "dut.u_table0"


def read_with_includes(path, files):
    if not Path(path).is_file():
        raise SystemExit(f"power basis: no configuration {path}")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    files.append((path, config))
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        read_with_includes(included, files)
    return files


# usage: power_basis.py table|top CONFIG [PARTITION_REPORT]
def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("table", "top"):
        raise SystemExit("usage: power_basis.py table|top CONFIG [PARTITION_REPORT]")
    level, config_path = sys.argv[1], sys.argv[2]
    partition_report = sys.argv[3] if len(sys.argv) == 4 else None
    files = read_with_includes(config_path, [])
    failures = []

    # the basis, stated once over the configuration and its includes
    basis = {}
    for path, config in files:
        power = config.get("power", {})
        for key in BASIS:
            if key in power:
                if key in basis and basis[key] != power[key]:
                    failures.append(f"power.{key} is {basis[key]!r} in one file and {power[key]!r} in {path}")
                basis[key] = power[key]
        if "bpu_table" in power.get("macro_mw", {}):
            failures.append(f"{path} states macro_mw.bpu_table = {power['macro_mw']['bpu_table']}")
    for key, value in BASIS.items():
        if basis.get(key) != value:
            failures.append(f"power.{key} is {basis.get(key)!r}, not {value!r}")

    # the bench's instance for power
    design_path = files[0][1].get("design")
    if design_path is None or not Path(design_path).is_file():
        raise SystemExit(f"power basis: {config_path} names no design file that exists ({design_path})")
    with open(design_path) as source:
        bench = json.load(source).get("bench", {})
    instance = bench.get("instance")
    if level == "table" and instance != PARTITION_INSTANCE:
        failures.append(f"{design_path} measures the bench instance {instance}, not {PARTITION_INSTANCE}")
    if level == "top" and instance is not None:
        failures.append(f"{design_path} measures the bench instance {instance}, not the top")

    # A top counts each partition copy at the partition's own run; a stated figure would hide a stale one.
    if level == "top":
        reports = [macro.get("report") for _, config in files for macro in config.get("macro", [])
                   if macro.get("name") == "bpu_table"]
        if reports != [partition_report]:
            failures.append(f"the top counts bpu_table from {reports}, not from {partition_report}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"power basis of {config_path}: {len(failures)} {'fault' if len(failures) == 1 else 'faults'}")
        return 1
    print(f"power basis of {config_path}: {basis['workload']} from {basis['from_ns']} to {basis['to_ns']} ns, "
          f"{basis['corner']}, {basis['mode']}, "
          + (f"instance {instance}" if level == "table" else f"partitions from {partition_report}")
          + ", no figure stated for bpu_table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
