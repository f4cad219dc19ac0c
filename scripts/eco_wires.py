import re

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_nets(def_path, names=None):
    """Return {net: {'pins': [(inst, pin)], 'paths': [...], 'use': str}} from the NETS section."""
    nets = {}
    inside = False
    buffer = []
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('NETS '):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            buffer.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(buffer)
                buffer = []
                name = text.split(None, 2)[1]
                if names is None or name in names:
                    nets[name] = parse_net(text)
    return nets


def parse_net(text):
    tokens = TOKEN.findall(text)
    assert tokens[0] == '-'
    net = {'name': tokens[1], 'pins': [], 'paths': [], 'use': None}
    i = 2
    while i < len(tokens) and tokens[i] == '(':
        net['pins'].append((tokens[i + 1], tokens[i + 2]))
        assert tokens[i + 3] == ')'
        i += 4
    path = None
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == ';':
            break
        if token == '+':
            key = tokens[i + 1]
            if key == 'USE':
                net['use'] = tokens[i + 2]
                i += 3
                continue
            if key in ('ROUTED', 'FIXED'):
                net['wire_type'] = key
                path = {'layer': tokens[i + 2], 'items': []}
                net['paths'].append(path)
                last = None
                i += 3
                continue
            raise ValueError(f"unsupported net attribute {key} in {net['name']}")
        if token == 'NEW':
            path = {'layer': tokens[i + 1], 'items': []}
            net['paths'].append(path)
            last = None
            i += 2
            continue
        if token == '(':
            values = []
            i += 1
            while tokens[i] != ')':
                values.append(tokens[i])
                i += 1
            i += 1
            x = last[0] if values[0] == '*' else int(values[0])
            y = last[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            last = (x, y)
            path['items'].append(('point', x, y, ext))
            continue
        if token == 'RECT':
            values = [int(v) for v in tokens[i + 2:i + 6]]
            assert tokens[i + 1] == '(' and tokens[i + 6] == ')'
            path['items'].append(('rect', *values))
            i += 7
            continue
        if token in ('VIRTUAL', 'MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'SHAPE'):
            raise ValueError(f"unsupported routing keyword {token} in {net['name']}")
        path['items'].append(('via', token))
        i += 1
    return net


def encode(odb, block, net, paths, wire_type='ROUTED'):
    """Write the paths as the whole wire of net (odb.dbNet), as the DEF reader does."""
    tech = block.getTech() if hasattr(block, 'getTech') else block.getDataBase().getTech()
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer = tech.findLayer(path['layer'])
        encoder.newPath(layer, wire_type)
        for item in path['items']:
            if item[0] == 'point':
                if item[3] is None:
                    encoder.addPoint(item[1], item[2])
                else:
                    encoder.addPoint(item[1], item[2], item[3])
            elif item[0] == 'via':
                via = tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(block.findVia(item[1]))
            elif item[0] == 'rect':
                encoder.addRect(*item[1:])
    encoder.end()
    return wire


# WIRE GRAPH
def layer_of_via(tech, name):
    via = tech.findVia(name)
    return (via.getBottomLayer().getName(), via.getTopLayer().getName())


def elements(tech, net):
    """Split a parsed net's paths into elements: segments, vias and patches, each with its nodes."""
    result = []
    for path in net['paths']:
        layer = path['layer']
        last = None
        for item in path['items']:
            if item[0] == 'point':
                point = (item[1], item[2], item[3])
                if last is not None and (last[0], last[1]) != (point[0], point[1]):
                    result.append({'kind': 'segment', 'layer': layer, 'ends': [last, point]})
                last = point
            elif item[0] == 'via':
                bottom, top = layer_of_via(tech, item[1])
                other = top if layer == bottom else bottom
                result.append({'kind': 'via', 'name': item[1], 'layer': layer, 'at': (last[0], last[1]),
                               'layers': (bottom, top)})
                layer = other
            elif item[0] == 'rect':
                result.append({'kind': 'rect', 'layer': layer, 'at': (last[0], last[1]), 'box': item[1:]})
    return result


def nodes_of(element):
    if element['kind'] == 'segment':
        return [(element['layer'], e[0], e[1]) for e in element['ends']]
    if element['kind'] == 'via':
        x, y = element['at']
        return [(element['layers'][0], x, y), (element['layers'][1], x, y)]
    return [(element['layer'], *element['at'])]


def split_segments(items):
    """Split segments at nodes that lie inside them on the same layer (T junctions)."""
    nodes = set()
    for element in items:
        nodes.update(nodes_of(element))
    result = []
    for element in items:
        if element['kind'] != 'segment':
            result.append(element)
            continue
        (x1, y1, e1), (x2, y2, e2) = element['ends']
        inner = []
        for layer, x, y in nodes:
            if layer != element['layer'] or (x, y) in ((x1, y1), (x2, y2)):
                continue
            if x1 == x2 == x and min(y1, y2) < y < max(y1, y2):
                inner.append((x, y))
            elif y1 == y2 == y and min(x1, x2) < x < max(x1, x2):
                inner.append((x, y))
        if not inner:
            result.append(element)
            continue
        inner.sort(key=lambda p: abs(p[0] - x1) + abs(p[1] - y1))
        points = [(x1, y1, e1)] + [(x, y, None) for x, y in inner] + [(x2, y2, e2)]
        for a, b in zip(points, points[1:]):
            result.append({'kind': 'segment', 'layer': element['layer'], 'ends': [a, b], 'split': True})
    return result


def to_paths(items):
    """One DEF path for each element, as the detailed router writes them."""
    paths = []
    for element in items:
        if element['kind'] == 'segment':
            a, b = element['ends']
            paths.append({'layer': element['layer'], 'items': [('point', *a), ('point', *b)]})
        elif element['kind'] == 'via':
            paths.append({'layer': element['layer'], 'items': [('point', *element['at'], None), ('via', element['name'])]})
        else:
            paths.append({'layer': element['layer'], 'items': [('point', *element['at'], None), ('rect', *element['box'])]})
    return paths


def pin_nodes(items, boxes):
    """Nodes of the wiring that land on any of the given (layer, box) pin shapes."""
    found = set()
    for element in items:
        for node in nodes_of(element):
            for layer, (x1, y1, x2, y2) in boxes:
                if node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                    found.add(node)
    return found


def prune(items, start_nodes, keep_nodes):
    """Remove the wiring that only leads to start_nodes, back to its branch point.

    Elements are removed from a start node while the node has a single element left and is not kept. Returns
    (kept elements, removed elements, the nodes where the pruning stopped)."""
    alive = list(range(len(items)))
    removed = set()
    incident = {}
    for index, element in enumerate(items):
        if element['kind'] == 'rect':
            continue
        for node in nodes_of(element):
            incident.setdefault(node, set()).add(index)
    stops = set()
    frontier = list(start_nodes)
    while frontier:
        node = frontier.pop()
        if node in keep_nodes:
            stops.add(node)
            continue
        live = [index for index in incident.get(node, ()) if index not in removed]
        if len(live) != 1:
            if live:
                stops.add(node)
            continue
        index = live[0]
        removed.add(index)
        for other in nodes_of(items[index]):
            if other != node:
                frontier.append(other)
    # A patch stays only where a kept wire or via still ends.
    live_nodes = {node for index, element in enumerate(items) if index not in removed and element['kind'] != 'rect'
                  for node in nodes_of(element)}
    for index, element in enumerate(items):
        if element['kind'] == 'rect' and nodes_of(element)[0] not in live_nodes:
            removed.add(index)
    kept = [items[i] for i in alive if i not in removed]
    return kept, [items[i] for i in sorted(removed)], stops
