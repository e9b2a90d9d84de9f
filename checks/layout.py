import gzip
import re
import sys


class CheckError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_lef_masters(paths):
    """Size in um and class of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"class": None, "width": None, "height": None}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: unparsed SIZE line of {name}: {line.strip()}")
                    masters[name]["width"] = float(match.group(1))
                    masters[name]["height"] = float(match.group(2))
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    if not masters:
        raise CheckError("no MACRO in the LEF files")
    return masters


def read_def_components(path):
    """(instance, master) of every component in the DEF."""
    components = []
    declared = None
    inside = False
    with open_text(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}: unparsed component line: {line.strip()}")
                components.append((words[1], words[2]))
            elif words[0] in ("+", ";") or words[0].startswith("+"):
                continue
            else:
                raise CheckError(f"{path}: unparsed component line: {line.strip()}")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return components


# taps, fill and decap are placed by the flow and carry no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


def standard_cells(components, masters):
    """Components that are logic standard cells, with their masters' data."""
    cells = []
    for instance, master in components:
        if master not in masters:
            raise CheckError(f"instance {instance}: master {master} is in no LEF")
        data = masters[master]
        kind = data["class"] or ""
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("COVER"):
            continue
        if not kind.startswith("CORE") and not kind.startswith("ENDCAP"):
            raise CheckError(f"master {master} has class '{kind}'")
        if PHYSICAL_ONLY.match(master) or kind.startswith(PHYSICAL_CLASSES):
            continue
        cells.append((instance, master, data))
    if not cells:
        raise CheckError("no standard cell in the DEF")
    return cells


def fail(name, message):
    print(f"{name}: FAIL {message}")
    sys.exit(1)
