import argparse
import os

STAGES = ["2_place", "3_cts", "4_route", "4_eco", "5_final"]
COLUMNS = [
    ("setup WNS", "setup_wns_ns"),
    ("setup TNS", "setup_tns_ns"),
    ("hold ss", "hold_wns_func_ss_ns"),
    ("hold ff", "hold_wns_func_ff_ns"),
    ("shift hold ff", "hold_wns_shift_ff_ns"),
    ("overflow", "global_route_overflow"),
    ("DRC", "router_violations"),
    ("antenna", "antenna_violations"),
    ("cell area", "cell_area_um2"),
    ("placed cells", "placed_cells"),
    ("spare cells", "spare_cells"),
    ("util %", "utilization_pct"),
    ("clock slew tt", "clock_slew_tt_ns"),
    ("time s", "runtime_s"),
]


def read_metrics(path):
    figures = {}
    with open(path) as metrics:
        for line in metrics:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulates the figures that each layout stage reports.")
    parser.add_argument("--build", default="build")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    header = ["level", "stage"] + [title for title, _ in COLUMNS]
    rows = []
    for level in arguments.levels:
        for stage in STAGES:
            path = os.path.join(arguments.build, level, "reports", f"{stage}.metrics")
            if not os.path.exists(path):
                continue
            figures = read_metrics(path)
            rows.append([level, stage] + [figures.get(key, "") for _, key in COLUMNS])

    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
