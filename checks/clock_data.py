import csv

from layout import CheckError


def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:len(columns)] != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    body = []
    for number, row in enumerate(rows[1:], start=2):
        if not row or (len(row) == 1 and not row[0].strip()):
            continue
        if len(row) < len(columns):
            raise CheckError(f"{path}:{number}: unparsed line: {row}")
        body.append(row)
    return body


def read_arrivals(path):
    """{instance/pin: (kind, arrival, late arrival, gate)} in ps, the arrival midway between early and late.

    A register group appears as its gate's GCLK pin, of kind group, at the mean of its registers."""
    arrivals = {}
    for row in read_table(path, ["instance", "pin", "kind", "early_ps", "late_ps", "gate"]):
        try:
            early = float(row[3])
            late = float(row[4])
        except ValueError:
            raise CheckError(f"{path}: unparsed arrival: {row}")
        sink = plain(row[0]) + "/" + row[1]
        if sink in arrivals:
            raise CheckError(f"{path}: {sink} is listed twice")
        if row[2] not in ("register", "macro", "group"):
            raise CheckError(f"{path}: unknown kind of sink: {row}")
        arrivals[sink] = (row[2], (early + late) / 2, late, plain(row[5]))
    if not any(entry[0] != "group" for entry in arrivals.values()):
        raise CheckError(f"{path}: no sink")
    return arrivals


def read_offsets(path):
    """[(instance/pin, scheduled offset in ps, reason)] from the clock tree's list."""
    offsets = []
    seen = set()
    for row in read_table(path, ["instance", "pin", "offset_ps", "reason"]):
        sink = plain(row[0]) + "/" + row[1]
        try:
            offset = float(row[2])
        except ValueError:
            raise CheckError(f"{path}: unparsed offset: {row}")
        reason = "\t".join(row[3:]).strip()
        if not reason:
            raise CheckError(f"{path}: {sink} has no reason")
        if sink in seen:
            raise CheckError(f"{path}: {sink} is listed twice")
        seen.add(sink)
        offsets.append((sink, offset, reason))
    return offsets


def scheduled_sinks(arrivals, offsets):
    """Sinks with an offset of their own or behind a scheduled gate."""
    scheduled = {sink for sink, _, _ in offsets}
    missing = [sink for sink in scheduled if sink not in arrivals]
    if missing:
        raise CheckError(f"scheduled sink {missing[0]} is no sink of the clock ({len(missing)} such)")
    gates = {sink[:-len("/GCLK")] for sink in scheduled if arrivals[sink][0] == "group"}
    return {sink for sink, entry in arrivals.items()
            if entry[0] != "group" and (sink in scheduled or entry[3] in gates)}


def unscheduled_mean(arrivals, offsets):
    scheduled = scheduled_sinks(arrivals, offsets)
    times = [entry[1] for sink, entry in arrivals.items() if entry[0] != "group" and sink not in scheduled]
    if not times:
        raise CheckError("every sink has a scheduled offset")
    return times, sum(times) / len(times)
