# WORKER LINES OF A PIN
# A reading of a pin that the detailed router stopped on (DRT-1231, no
# access point): the pin's shapes, its preferred access point and the
# router's worker boundaries that fall between a shape and that point.
# The router works in squares of 7 global-route cells, shifted by a number
# of cells from one iteration to the next; for each shift (0 to -6) that
# puts a boundary inside the pin, the side of the boundary with shapes but
# without the access point is printed. Run with
#   openroad -exit -no_init -threads 1 -python flow/worker_lines.py DB INST/PIN ...
# Names are given as the database keeps them (with their backslashes).
import sys
import odb

WORKER = 7


def main(args):
    if len(args) < 2:
        sys.exit("worker_lines: usage: DB INST/PIN ...")
    db = odb.dbDatabase.create()
    odb.read_db(db, args[0])
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX(), grid.getGridY()
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("worker_lines: the database has no global-route cell grid")
    step_x, step_y = xs[1] - xs[0], ys[1] - ys[0]
    print(f"gcell grid: x from {xs[0]} step {step_x}, y from {ys[0]} step {step_y} (dbu)")
    for name in args[1:]:
        inst_name, pin_name = name.rsplit("/", 1)
        inst = block.findInst(inst_name)
        if inst is None:
            sys.exit(f"worker_lines: no instance {inst_name}")
        iterm = inst.findITerm(pin_name)
        if iterm is None:
            sys.exit(f"worker_lines: no pin {pin_name} on {inst_name}")
        transform = inst.getTransform()
        points = []
        for ap in iterm.getPrefAccessPoints():
            q = ap.getPoint()
            p = odb.Point(q[0], q[1]) if isinstance(q, (tuple, list)) else odb.Point(q.x(), q.y())
            transform.apply(p)
            points.append((p.x(), p.y()))
        if not points:
            sys.exit(f"worker_lines: {name} has no preferred access point in the database")
        boxes = [(layer.getName(), box) for layer, box in iterm.getGeometries()]
        print(f"{name} ({inst.getMaster().getName()}, {inst.getOrient()})")
        for layer, box in boxes:
            print(f"  shape {layer} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
        for point in points:
            print(f"  preferred access point {point[0]} {point[1]}")
        found = False
        for axis, origin, step in ((0, xs[0], step_x), (1, ys[0], step_y)):
            low = min(box.xMin() if axis == 0 else box.yMin() for _, box in boxes)
            high = max(box.xMax() if axis == 0 else box.yMax() for _, box in boxes)
            for shift in range(0, -WORKER, -1):
                first = (low - origin - shift * step) // (WORKER * step)
                line = origin + (first * WORKER + shift) * step
                while line < high:
                    if line > low:
                        below = any(point[axis] < line for point in points)
                        above = any(point[axis] > line for point in points)
                        side = None
                        if not below:
                            side = f"{'x' if axis == 0 else 'y'} < {line}: {line - low} dbu of shape, no access point"
                        elif not above:
                            side = f"{'x' if axis == 0 else 'y'} > {line}: {high - line} dbu of shape, no access point"
                        if side:
                            found = True
                            print(f"  shift {shift}: boundary at {'x' if axis == 0 else 'y'} = {line}; {side}")
                    line += WORKER * step
        if not found:
            print("  no worker boundary separates a shape from the access point")


main(sys.argv[1:])
