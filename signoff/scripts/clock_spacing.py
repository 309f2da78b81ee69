#!/usr/bin/env python3
"""Spacing of the clock tree's non-default rules, from the rule nets' wires to the wires of every other net."""

import argparse
import math
import os
import sys

try:
    import odb
except ImportError:
    odb = None

CHECK = "clock_spacing"
# Grid cell of the neighbour search, in database units
CELL = 1000
SHOWN = 20


class Failure(Exception):
    pass


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Failure(f"{path} holds no block")
    return db


def rule_table(db):
    """{rule: {layer: (spacing, width)}} of the block's non-default rules, in the block's order"""
    rules = {}
    for rule in db.getChip().getBlock().getNonDefaultRules():
        layers = {}
        for layer in db.getTech().getLayers():
            layer_rule = rule.getLayerRule(layer)
            if layer.getType() == "ROUTING" and layer_rule is not None:
                layers[layer.getName()] = (layer_rule.getSpacing(), layer_rule.getWidth())
        rules[rule.getName()] = layers
    return rules


def via_metal(via, cache):
    key = (via.getObjectType(), via.getId())
    if key not in cache:
        boxes = []
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                boxes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not boxes:
            raise Failure(f"via {via.getName()} has no metal")
        cache[key] = boxes
    return cache[key]


def wire_shapes(net, via_cache):
    """(layer, x0, y0, x1, y1) of every segment, patch and via metal of the net's routed wire"""
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segment = odb.dbShape()
    points = 0
    x = y = 0
    extended = False
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            points = 0
            extended = False
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            repeated = points > 0 and point[0] == x and point[1] == y
            x, y = point[0], point[1]
            points += 1
            # A repeated point that carries or follows an extension only moves the wire's end, as in dbWireShapeItr
            if repeated and (extended or opcode == odb.dbWireDecoder.POINT_EXT):
                extended = opcode == odb.dbWireDecoder.POINT_EXT
                continue
            extended = opcode == odb.dbWireDecoder.POINT_EXT
            if points > 1:
                wire.getShape(decoder.getJunctionId(), segment)
                if not segment.isSegment() or segment.getTechLayer() is None:
                    raise Failure(f"a segment of {net.getName()} cannot be read")
                yield segment.getTechLayer(), segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for layer, left, bottom, right, top in via_metal(via, via_cache):
                yield layer, x + left, y + bottom, x + right, y + top
            extended = False
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's getRect has no Python binding, so the patch's four offsets are read from the wire
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + step) for step in range(4))
            if decoder.getLayer() is None:
                raise Failure(f"a patch of {net.getName()} has no layer")
            yield decoder.getLayer(), x + min(left, right), y + min(bottom, top), x + max(left, right), y + max(bottom, top)
        elif opcode not in (odb.dbWireDecoder.RULE, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise Failure(f"opcode {opcode} in the wire of {net.getName()} cannot be read")


def close_pairs(rule_shapes, other_shapes, reach):
    """Shape pairs closer than their rule, and the smallest squared distance up to reach.

    Shapes are (x0, y0, x1, y1, net, spacing). Each shape is looked up against the rule
    shapes in the grid cells around it, a rule shape only against those of a lower index,
    so that every pair is seen once.
    """
    grid = {}
    for index, (x0, y0, x1, y1, net, spacing) in enumerate(rule_shapes):
        for column in range(x0 // CELL, x1 // CELL + 1):
            for row in range(y0 // CELL, y1 // CELL + 1):
                grid.setdefault((column, row), []).append(index)

    pairs = []
    closest = None
    queries = [(index, shape) for index, shape in enumerate(rule_shapes)]
    queries += [(len(rule_shapes), shape) for shape in other_shapes]
    for limit, (x0, y0, x1, y1, net, spacing) in queries:
        candidates = set()
        for column in range((x0 - reach) // CELL, (x1 + reach) // CELL + 1):
            for row in range((y0 - reach) // CELL, (y1 + reach) // CELL + 1):
                candidates.update(grid.get((column, row), ()))
        for index in candidates:
            if index >= limit:
                continue
            rx0, ry0, rx1, ry1, rule_net, rule_spacing = rule_shapes[index]
            if rule_net == net:
                continue
            dx = max(rx0 - x1, x0 - rx1, 0)
            dy = max(ry0 - y1, y0 - ry1, 0)
            square = dx * dx + dy * dy
            if closest is None or square < closest:
                closest = square
            least = max(spacing, rule_spacing)
            if square < least * least:
                x = (max(x0, rx0) + min(x1, rx1)) / 2
                y = (max(y0, ry0) + min(y1, ry1)) / 2
                pairs.append((square, rule_net, net, x, y))
    return pairs, closest


def measure(final_path, tree_path):
    failures = []
    print(f"{CHECK}: final database {final_path}")
    print(f"{CHECK}: tree database {tree_path}")

    # The tree's rules, then the final database
    tree = read_block(tree_path)
    tree_rules = rule_table(tree)
    tree_nets = {}
    for net in tree.getChip().getBlock().getNets():
        if net.getNonDefaultRule() is not None:
            tree_nets[net.getName()] = net.getNonDefaultRule().getName()
    odb.dbDatabase.destroy(tree)
    if not tree_rules:
        raise Failure(f"{tree_path} has no non-default rule")

    final = read_block(final_path)
    block = final.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    final_rules = rule_table(final)
    layers = [layer for layer in final.getTech().getLayers() if layer.getType() == "ROUTING"]

    def um(value):
        return f"{value / dbu:.3f}"

    # Rule nets, by their rule in the final database or else in the tree
    net_rule = {}
    lost = []
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            net_rule[net.getId()] = net.getNonDefaultRule().getName()
        elif net.getName() in tree_nets:
            net_rule[net.getId()] = tree_nets[net.getName()]
            lost.append(net.getName())
    strangers = sorted(set(net_rule.values()) - set(tree_rules))
    if strangers:
        failures.append(f"rule {strangers[0]} of the final database is not in the tree")
    if lost:
        failures.append(f"{len(lost)} nets of the tree's rules have lost them, {lost[0]} among them")

    # Rules with the same layers in the tree are shown together
    groups = {}
    for name, tree_layers in tree_rules.items():
        groups.setdefault(tuple(sorted(tree_layers.items())), []).append(name)
    holds = {}
    changed = []
    for key, names in groups.items():
        tree_layers = dict(key)
        label = f"rule {names[0]}" if len(names) == 1 else f"{len(names)} rules {names[0]} to {names[-1]}"
        final_count = sum(1 for rule in net_rule.values() if rule in names)
        tree_count = sum(1 for rule in tree_nets.values() if rule in names)
        print(f"{label}: {final_count} nets in the final database, {tree_count} in the tree")
        missing = [name for name in names if name not in final_rules]
        if missing:
            failures.append(f"rule {missing[0]} is missing from the final database")
        print(f"  {'layer':<6} {'own um':>7} {'tree um':>8} {'final um':>9} {'tree width':>11} {'final width':>12}")
        for layer in layers:
            layer_name = layer.getName()
            tree_value = tree_layers.get(layer_name)
            final_values = {final_rules[name].get(layer_name) for name in names if name in final_rules}
            if tree_value is None and final_values <= {None}:
                continue
            spacing_text = "/".join(sorted(um(value[0]) if value else "-" for value in final_values)) or "-"
            width_text = "/".join(sorted(um(value[1]) if value else "-" for value in final_values)) or "-"
            mark = ""
            if final_values != {tree_value}:
                mark = "  differs"
                if layer_name not in changed:
                    changed.append(layer_name)
            tree_spacing = um(tree_value[0]) if tree_value else "-"
            tree_width = um(tree_value[1]) if tree_value else "-"
            print(f"  {layer_name:<6} {um(layer.getSpacing()):>7} {tree_spacing:>8} {spacing_text:>9} {tree_width:>11} {width_text:>12}{mark}")
            if tree_value and tree_value[0] > layer.getSpacing():
                for name in names:
                    holds[(name, layer_name)] = tree_value[0]
    if changed:
        failures.append("the final rules differ from the tree's on " + " ".join(changed))
    if not holds:
        failures.append("the tree's rules are nowhere wider than the layer's own spacing")

    # Wire shapes of every routed net
    measured = {layer_name for _, layer_name in holds}
    rule_shapes = {}
    other_shapes = {}
    read = {}
    routed_rule_nets = 0
    net_names = {}
    via_cache = {}
    for net in block.getNets():
        if net.getWire() is None:
            continue
        rule = net_rule.get(net.getId())
        if rule is not None:
            routed_rule_nets += 1
        net_names[net.getId()] = net.getName()
        for layer, x0, y0, x1, y1 in wire_shapes(net, via_cache):
            layer_name = layer.getName()
            read[layer_name] = read.get(layer_name, 0) + 1
            spacing = holds.get((rule, layer_name), 0)
            if spacing:
                rule_shapes.setdefault(layer_name, []).append((x0, y0, x1, y1, net.getId(), spacing))
            elif layer_name in measured:
                other_shapes.setdefault(layer_name, []).append((x0, y0, x1, y1, net.getId(), 0))
    print(f"{CHECK}: {len(net_names)} nets with wires, {routed_rule_nets} of them rule nets, {sum(read.values())} wire shapes read")
    print(f"{CHECK}: wires are the segments, patches and via metal of the nets' routing; special wiring "
          "(the supply grid), cell and macro pin shapes and obstructions are not wires and are not measured")
    if routed_rule_nets == 0:
        failures.append("no rule net has wires")

    # Distances per layer
    print(f"  {'layer':<6} {'rule um':>8} {'shapes':>9} {'rule shapes':>12} {'violations':>11} {'net pairs':>10} {'shorts':>7} {'closest um':>11}")
    worst = {}
    total = 0
    touching = 0
    for layer in layers:
        layer_name = layer.getName()
        spacings = [spacing for (_, held), spacing in holds.items() if held == layer_name]
        if not spacings:
            if read.get(layer_name):
                print(f"  {layer_name:<6} {'-':>8} {read[layer_name]:>9} {'':>12} {'not held':>11}")
            continue
        reach = 2 * max(spacings)
        pairs, closest = close_pairs(rule_shapes.get(layer_name, []), other_shapes.get(layer_name, []), reach)
        total += len(pairs)
        before = len(worst)
        shorts = 0
        for pair in pairs:
            key = (layer_name, min(pair[1], pair[2]), max(pair[1], pair[2]))
            if key not in worst or pair[0] < worst[key][0]:
                worst[key] = pair
            shorts += pair[0] == 0
        touching += shorts
        closest_text = um(math.sqrt(closest)) if closest is not None and closest <= reach * reach else f">{um(reach)}"
        print(f"  {layer_name:<6} {um(max(spacings)):>8} {read.get(layer_name, 0):>9} {len(rule_shapes.get(layer_name, [])):>12} "
              f"{len(pairs):>11} {len(worst) - before:>10} {shorts:>7} {closest_text:>11}")

    # Closest shape pair of each net pair. The layers take turns, so that a few pairs on one
    # layer still show beside hundreds on another.
    by_layer = {}
    for key, pair in sorted(worst.items(), key=lambda item: item[1][0]):
        by_layer.setdefault(key[0], []).append((key[0], pair))
    turns = sorted((rank, pair[0], layer_name, pair) for pairs in by_layer.values() for rank, (layer_name, pair) in enumerate(pairs))
    shown = sorted(turns[:SHOWN], key=lambda turn: turn[1])
    if shown:
        print(f"closest shapes of {len(shown)} of {len(worst)} net pairs under the rule, rule net first:")
    for _, square, layer_name, (_, rule_net, net, x, y) in shown:
        distance = "short" if square == 0 else f"{um(math.sqrt(square))} um"
        print(f"  {layer_name} {distance}: {net_names[rule_net]} and {net_names[net]} at ({um(x)}, {um(y)}) um")
    if total:
        failures.append(f"{total} shape pairs ({len(worst)} net pairs) closer than the tree's rule, {touching} of them touching")

    if failures:
        print(f"{CHECK}: FAIL, " + ", ".join(failures))
    else:
        print(f"{CHECK}: PASS")


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("final", help="final database (6_final.odb)")
parser.add_argument("tree", help="the tree step's database (4_cts.odb), whose rules are the reference")
options = parser.parse_args()

if odb is None:
    import openroad_check

    final = openroad_check.need_file(CHECK, options.final)
    tree = openroad_check.need_file(CHECK, options.tree)
    sys.exit(openroad_check.run_python(CHECK, os.path.abspath(__file__), [final, tree]))

# Inside openroad, SystemExit would print a traceback, so only the verdict line tells the result
try:
    measure(options.final, options.tree)
except Failure as problem:
    print(f"{CHECK}: FAIL, {problem}")
