# nextpnr-ecp5 --pre-route script: flip-flops that the placer left far from every cell they
# connect to are moved next to them.
#
# The static placer's legalisation puts a flip-flop whose clock, reset and enable set is found in
# no free slice near its spread position on the nearest slice that takes it, which can be half the
# die away (a deskew register of carrier 3 at (68, 36) with its neighbours at (7, 84)). Flip-flops
# that connect to each other in one tile are taken as a group. Each group whose nearest neighbour
# outside it is more than STRAY_DISTANCE tiles away is moved, flip-flop by flip-flop, to the free
# flip-flop sites nearest the median of those neighbours that the architecture accepts
# (isBelLocationValid, which checks the slice's clock, reset and enable set) within SEARCH_RADIUS
# tiles and half the distance it has to go, or stays where it is. Only flip-flops fed on their M
# input move: no LUT, carry chain, RAM, hard block or flip-flop paired with its slice's LUT.

import os
import statistics
import sys

# nextpnr runs this script from the repository's root, as the Makefile does
sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan import net_users, port_net  # noqa: E402

STRAY_DISTANCE = int(os.environ.get("REPAIR_STRAY_DISTANCE", "12"))
SEARCH_RADIUS = int(os.environ.get("REPAIR_SEARCH_RADIUS", "30"))
MAX_FANOUT = 200
SKIP_PORTS = ("CLK",)


def location(context, cell):
    if not cell.bel:
        return None
    loc = context.getBelLocation(cell.bel)
    return (loc.x, loc.y)


def neighbours(context, cell):
    # the cells on the same nets, by name, with their tiles
    found = {}
    for port_name, port in cell.ports:
        if str(port_name) in SKIP_PORTS or port.net is None:
            continue
        net = port.net
        users = net_users(net)
        if len(users) > MAX_FANOUT:
            continue
        ends = [user.cell for user in users]
        if net.driver.cell is not None:
            ends.append(net.driver.cell)
        for other in ends:
            if other is None or other.name == cell.name:
                continue
            where = location(context, other)
            if where is not None:
                found[other.name] = where
    return found


def flip_flop_sites(context):
    sites = {}
    for bel in context.getBels():
        if str(context.getBelType(bel)) == "TRELLIS_FF":
            loc = context.getBelLocation(bel)
            sites.setdefault((loc.x, loc.y), []).append(bel)
    return sites


def held(cell):
    for key, _ in cell.attrs:
        if key == "FLOORPLAN_REGION":
            return True
    return False


def try_move(context, cell, target, sites, strength, limit):
    # the nearest valid site to the target, taken only if it lies within limit tiles of it
    old_bel = cell.bel
    tx, ty = target
    for radius in range(0, min(SEARCH_RADIUS, limit) + 1):
        ring = [(x, y) for x in range(tx - radius, tx + radius + 1) for y in range(ty - radius, ty + radius + 1)
                if abs(x - tx) + abs(y - ty) == radius]
        for key in ring:
            for bel in sites.get(key, []):
                if not context.checkBelAvail(bel):
                    continue
                context.unbindBel(old_bel)
                context.bindBel(bel, cell, strength)
                if context.isBelLocationValid(bel, False):
                    return key
                context.unbindBel(bel)
                context.bindBel(old_bel, cell, strength)
    return None


def groups(context):
    # flip-flops that connect to each other inside one tile form a group, so that a reset
    # synchronizer's two flip-flops placed together far away are seen, and moved, together
    tiles = {}
    links = {}
    for name, cell in context.cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        here = location(context, cell)
        if here is None:
            continue
        links[name] = neighbours(context, cell)
        tiles[name] = here
    parent = {name: name for name in links}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name, found in links.items():
        for other, where in found.items():
            if other in parent and where == tiles[name]:
                parent[root(other)] = root(name)
    members = {}
    for name in links:
        members.setdefault(root(name), []).append(name)
    for group in members.values():
        outside = [where for name in group for other, where in links[name].items() if other not in group]
        if outside:
            yield sorted(group), tiles[group[0]], outside


def repair(context):
    sites = flip_flop_sites(context)
    strays = []
    for group, here, outside in groups(context):
        # a register between two distant places has a neighbour close by on one side and stays
        distance = min(abs(here[0] - p[0]) + abs(here[1] - p[1]) for p in outside)
        if distance > STRAY_DISTANCE:
            target = (round(statistics.median(p[0] for p in outside)),
                      round(statistics.median(p[1] for p in outside)))
            strays.append((distance, group, here, target))
    strays.sort(reverse=True)
    moved = 0
    left = 0
    for distance, group, here, target in strays:
        # a flip-flop fed on DI takes its data from the LUT of its own slice, constants included,
        # and cannot leave that LUT, so its group stays
        paired = [name for name in group if port_net(context.cells[name], "DI") is not None]
        if paired:
            print("repair_strays: %s at %s, neighbours at %s: %s fed by its slice's LUT, left"
                  % (", ".join(group), here, target, paired[0]))
            left += len(group)
            continue
        for name in group:
            cell = context.cells[name]
            strength = cell.belStrength
            # a flip-flop that the floorplan holds in a region stays in it
            if held(cell):
                print("repair_strays: %s at %s is held in its region, left" % (name, here))
                left += 1
                continue
            # fixed, locked and user placements (STRENGTH_FIXED and above) stay
            if int(strength) > 2:
                print("repair_strays: %s at %s is fixed, left" % (name, here))
                left += 1
                continue
            # a move must at least halve the distance to the neighbours' median
            limit = (abs(here[0] - target[0]) + abs(here[1] - target[1])) // 2
            landed = try_move(context, cell, target, sites, strength, limit)
            if landed is None:
                print("repair_strays: %s at %s, neighbours at %s: no valid site within %d tiles, left"
                      % (name, here, target, min(SEARCH_RADIUS, limit)))
                left += 1
            else:
                moved += 1
                print("repair_strays: %s from %s to %s, %d tiles from its nearest neighbour, neighbours at %s"
                      % (name, here, landed, distance, target))
    print("repair_strays: %d groups of flip-flops more than %d tiles from their nearest neighbour, "
          "%d flip-flops moved, %d left" % (len(strays), STRAY_DISTANCE, moved, left))
    sys.stdout.flush()


repair(ctx)  # noqa: F821, ctx is given by nextpnr
