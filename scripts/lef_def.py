import re


def read_lef(paths):
    """Size and class of every macro and site, by name."""
    cells = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                    cells[name] = {"size": None, "class": ""}
                elif name and words[:1] == ["CLASS"]:
                    cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return cells


def read_def(path):
    """Units, die, rows and components; a component is (master, status, x, y, orient)."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("END COMPONENTS"):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    words = statement.split()
                    if words and words[0] == "-":
                        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                        place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) \
                            if match else (None, None, None, None)
                        design["components"][words[1]] = (words[2],) + place
                    statement = ""
    return design
