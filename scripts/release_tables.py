import fnmatch
import tomllib


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) if str(cell) != "" else " " for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def read_reasons(path, section):
    """The written reasons of one section, each with the bound that it covers."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get(section, [])
    for number, entry in enumerate(entries, 1):
        if not isinstance(entry.get("reason"), str) or not entry["reason"].strip():
            raise ValueError(f"{path}: [[{section}]] entry {number} has no reason")
        if "max" not in entry or not isinstance(entry["max"], (int, float)):
            raise ValueError(f"{path}: [[{section}]] entry {number} has no max")
    return entries


def reason_for(entries, difference, **keys):
    """The first entry whose keys match and whose bound covers the difference, or None."""
    for entry in entries:
        matched = True
        for key, value in keys.items():
            wanted = entry.get(key)
            if wanted is None:
                continue
            wanted = wanted if isinstance(wanted, list) else [wanted]
            if not any(fnmatch.fnmatchcase(value, pattern) for pattern in wanted):
                matched = False
                break
        if matched and abs(difference) <= entry["max"]:
            return entry
    return None
