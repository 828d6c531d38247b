import re

SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")


class UsedSparesError(Exception):
    pass


# The plan step of a fix lists the spares that it uses: '#' comments, then one line a spare,
# INSTANCE CELL CLUSTER FUNCTION... An empty path lists none.
def read_used(path):
    used = {}
    if not path:
        return used
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise UsedSparesError(f"cannot read the used spares {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*(#|$)", line):
            continue
        fields = line.split()
        found = SPARE_NAME.match(fields[0])
        where = f"{path}:{number}"
        if len(fields) < 4 or not found or not fields[1].startswith("sg13g2_"):
            raise UsedSparesError(f"{where}: not 'spare_CLUSTER_KIND_N CELL CLUSTER FUNCTION...': {line.strip()}")
        if fields[2] != found.group(1):
            raise UsedSparesError(f"{where}: {fields[0]} is not in cluster {fields[2]}")
        if fields[0] in used:
            raise UsedSparesError(f"{where}: {fields[0]} is listed twice")
        used[fields[0]] = (fields[1], fields[2], " ".join(fields[3:]))
    if not used:
        raise UsedSparesError(f"{path} lists no spares")
    return used


# used spares that the design lacks or holds as another cell
def check_cells(used, masters, source):
    wrong = []
    for name, (cell, cluster, function) in sorted(used.items()):
        if name not in masters:
            wrong.append(f"used spare {name} is not in {source}")
        elif masters[name] != cell:
            wrong.append(f"used spare {name} is {masters[name]} in {source}, not {cell}")
    return wrong
