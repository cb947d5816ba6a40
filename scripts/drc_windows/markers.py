# Marker reading from KLayout report databases

# KLayout is imported where a report is read, so that box_key serves
# scripts that run without it (new_markers.py).


def rule_name(category):
    # The deck writes M1.S.2 under a blank category name, so take it from the description
    name = category.name().strip().strip("'")
    if not name:
        name = category.description.split(":")[0].strip()

    # A missing comma in the deck joins LIG.LISD.S.7's name and description
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    return None


def read_markers(path):
    """Yield (rule, (left, bottom, right, top)) in um for every item of a report."""
    import klayout.db as db
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("")
    database.load(path)
    names = {}
    for item in database.each_item():
        category_id = item.category_id()
        if category_id not in names:
            names[category_id] = rule_name(database.category_by_id(category_id))
        box = db.DBox()
        for value in item.each_value():
            part = value_box(value)
            if part is not None:
                box += part
        if box.empty():
            raise ValueError("%s: item of %s has no geometry" % (path, names[category_id]))
        yield names[category_id], (box.left, box.bottom, box.right, box.top)


def box_key(rule, box):
    # Compare boxes on the 0.25 nm database grid
    return (rule,) + tuple(int(round(value * 4000)) for value in box)
