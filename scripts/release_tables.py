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


# SIGNED REASONS
SIGNS = ("optimistic", "pessimistic")


def read_signed_reasons(path, section, keys):
    """The written reasons of one section, each with its sign, bound and the keys that it matches on."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get(section, [])
    allowed = {"name", "sign", "max", "reason"} | set(keys)
    for number, entry in enumerate(entries, 1):
        where = f"{path}: [[{section}]] entry {number}"
        unknown = sorted(set(entry) - allowed)
        if unknown:
            raise ValueError(f"{where} has an unknown key {unknown[0]}")
        if not isinstance(entry.get("name"), str) or not entry["name"].strip():
            raise ValueError(f"{where} has no name")
        if not isinstance(entry.get("reason"), str) or not entry["reason"].strip():
            raise ValueError(f"{where} ({entry['name']}) has no reason")
        if entry.get("sign") not in SIGNS:
            raise ValueError(f"{where} ({entry['name']}) has no sign (optimistic or pessimistic)")
        bound = entry.get("max")
        if isinstance(bound, bool) or not isinstance(bound, (int, float)) or bound <= 0:
            raise ValueError(f"{where} ({entry['name']}) has no positive max")
        for key in keys:
            values = entry.get(key, [])
            values = values if isinstance(values, list) else [values]
            if not all(isinstance(value, str) and value for value in values):
                raise ValueError(f"{where} ({entry['name']}): {key} must be a name or a list of names")
    return entries


def signed_reason_for(entries, difference, **keys):
    """The first entry of the difference's sign whose keys match and whose bound covers it, or None."""
    sign = SIGNS[0] if difference > 0 else SIGNS[1]
    for entry in entries:
        if entry["sign"] != sign or abs(difference) > entry["max"]:
            continue
        matched = True
        for key, value in keys.items():
            wanted = entry.get(key)
            if wanted is None:
                continue
            wanted = wanted if isinstance(wanted, list) else [wanted]
            if not any(fnmatch.fnmatchcase(value, pattern) for pattern in wanted):
                matched = False
                break
        if matched:
            return entry
    return None
