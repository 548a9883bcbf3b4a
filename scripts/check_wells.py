import argparse
import sys

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def fail(message):
    print(f"WELLS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Every merged n-well of a GDS must hold a tap cell.")
    parser.add_argument("gds")
    # Tap cells inside this box (um) are left out, so that the check is seen to fail on untapped wells.
    parser.add_argument("--ignore-taps", metavar="X0,Y0,X1,Y1")
    arguments = parser.parse_args()
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing")

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"{arguments.gds} unreadable: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    well_layer = layout.find_layer(*NWELL)
    if well_layer is None:
        fail(f"{arguments.gds} has no layer {NWELL[0]}/{NWELL[1]}")

    # TAPS
    ignored = None
    if arguments.ignore_taps:
        x0, y0, x1, y1 = (float(value) / dbu for value in arguments.ignore_taps.split(","))
        ignored = db.Box(int(x0), int(y0), int(x1), int(y1))
    taps = db.Region()
    tap_count = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if cell.name.startswith(TAP_PREFIX):
            box = cell.bbox().transformed(iterator.trans() * iterator.inst_trans())
            if ignored is None or not ignored.overlaps(box):
                taps.insert(box)
                tap_count += 1
        iterator.next()
    if tap_count == 0:
        fail("no tap cells found")

    # WELLS
    wells = db.Region(top.begin_shapes_rec(well_layer)).merged()
    well_count = wells.count()
    if well_count == 0:
        fail("no n-well shapes found")
    untapped = wells.not_interacting(taps)
    print(f"WELLS n-wells {well_count} taps {tap_count} untapped {untapped.count()}")
    for polygon in list(untapped.each())[:10]:
        box = polygon.bbox()
        print(f"WELLS UNTAPPED {box.left * dbu:.3f},{box.bottom * dbu:.3f} to {box.right * dbu:.3f},{box.top * dbu:.3f} um")
    if untapped.count():
        fail(f"{untapped.count()} n-wells hold no tap cell")
    print("WELLS PASS")


if __name__ == "__main__":
    main()
