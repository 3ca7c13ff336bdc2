# Wire ends in the streamed GDS, as the database has them.
#
# The database keeps a routed wire as segments, each a rectangle that reaches
# half the wire's width past both of its points, except at a point that
# carries its own extension in the DEF, such as ( 60993 * 0 ). KLayout's DEF
# reader joins a wire's points into one path and applies that extension to the
# path's end: where the end segment is shorter than half the width, the
# segment before it reached further in the database than the path does in the
# GDS (five M2 wire ends of 3 to 6 nm on the slice of run 17, which the
# sign-off's check of the GDS against the database reports as missing).
#
# Each path of the top cell whose end extensions are not half its width is
# replaced by the union of its segments with the database's extensions:
# half the width at every inner point, the path's own at its two ends.
#
# usage: klayout -zz -r flow/scripts/gds_wire_ends.py -rd gds=FILE
import sys

import pya

gds = globals().get("gds")
if not gds:
    sys.exit("gds_wire_ends: no gds given")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()


def segment_box(p, q, half_width, ext_p, ext_q):
    """The rectangle of one Manhattan segment from p to q."""
    if p.y == q.y:
        lo, hi = (p, q) if p.x <= q.x else (q, p)
        ext_lo, ext_hi = (ext_p, ext_q) if p.x <= q.x else (ext_q, ext_p)
        return pya.Box(lo.x - ext_lo, p.y - half_width, hi.x + ext_hi, p.y + half_width)
    if p.x == q.x:
        lo, hi = (p, q) if p.y <= q.y else (q, p)
        ext_lo, ext_hi = (ext_p, ext_q) if p.y <= q.y else (ext_q, ext_p)
        return pya.Box(p.x - half_width, lo.y - ext_lo, p.x + half_width, hi.y + ext_hi)
    return None


replaced = 0
for layer_index in layout.layer_indexes():
    shapes = top.shapes(layer_index)
    edits = []
    for shape in shapes.each(pya.Shapes.SPaths):
        path = shape.path
        half_width = path.width // 2
        if path.width % 2 or (path.bgn_ext == half_width and path.end_ext == half_width):
            continue
        points = list(path.each_point())
        if len(points) < 3:
            continue
        region = pya.Region()
        manhattan = True
        for i in range(len(points) - 1):
            ext_p = path.bgn_ext if i == 0 else half_width
            ext_q = path.end_ext if i == len(points) - 2 else half_width
            box = segment_box(points[i], points[i + 1], half_width, ext_p, ext_q)
            if box is None:
                manhattan = False
                break
            region.insert(box)
        if not manhattan:
            continue
        region.merge()
        if (region - pya.Region(path.polygon())).is_empty():
            continue
        edits.append((shape, region))
    for shape, region in edits:
        for polygon in region.each():
            shapes.insert(polygon, shape.prop_id)
        shapes.erase(shape)
        replaced += 1

layout.write(gds)
print(f"gds_wire_ends: {replaced} paths replaced by their segments' union")
