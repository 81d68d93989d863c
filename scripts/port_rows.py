# ============================================================================
# port_rows.py
# Port timing rows and sign-off settings of the budget reports
# ============================================================================

import csv
import re
import tomllib


def read_rows(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError("%s holds no rows" % path)
    return rows


def number(text):
    return None if text in (None, "", "none") else float(text)


def port_order(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_config(path):
    """The sign-off configuration with its included files merged in."""
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    for include in settings.get("include", []):
        with open(include, "rb") as handle:
            extra = tomllib.load(handle)
        for key, value in extra.items():
            if isinstance(value, dict):
                merged = dict(value)
                merged.update(settings.get(key, {}))
                settings[key] = merged
            else:
                settings.setdefault(key, value)
    return settings


def unread_inputs(settings):
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names
