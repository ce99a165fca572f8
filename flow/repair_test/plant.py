# nextpnr-ecp5 --pre-route script of the repair test: every flip-flop fed on its M input is moved
# to the far corner tile (100, 80), the first of them marked as held in a region there, then
# flow/repair_strays.py runs as in the flow
import os

planted = []
for name, cell in ctx.cells:  # noqa: F821, ctx is given by nextpnr
    if str(cell.type) == "TRELLIS_FF":
        has_di = False
        for port_name, port in cell.ports:
            has_di = has_di or (str(port_name) == "DI" and port.net is not None)
        if not has_di:
            planted.append(name)
far = []
for bel in ctx.getBels():  # noqa: F821
    loc = ctx.getBelLocation(bel)  # noqa: F821
    if str(ctx.getBelType(bel)) == "TRELLIS_FF" and loc.x == 100 and loc.y == 80:  # noqa: F821
        far.append(bel)
planted = planted[:len(far)]
for name, bel in zip(planted, far):
    cell = ctx.cells[name]  # noqa: F821
    ctx.unbindBel(cell.bel)  # noqa: F821
    ctx.bindBel(bel, cell, cell.belStrength)  # noqa: F821
    print("plant: %s to %s" % (name, bel))
if planted:
    ctx.cells[planted[0]].setAttr("FLOORPLAN_REGION", "repair_test=100,80,100,80")  # noqa: F821
    print("plant: %s held" % planted[0])
print("plant: %d flip-flops planted" % len(planted))
exec(open(os.path.join(os.getcwd(), "flow", "repair_strays.py")).read())
