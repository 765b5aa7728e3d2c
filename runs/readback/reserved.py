# ----------------------------------------------------------------------------
# reserved.py
# Die, tracks and reserved tracks of a layout
# ----------------------------------------------------------------------------

import os
import re

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))


# ============================================================================
# Project settings
# ============================================================================

def reserved_settings(settings=os.path.join(REPOSITORY, "flow", "settings.tcl")):
    """Reserved layers, period and phase as the flow sets them."""
    values = {}
    with open(settings) as text:
        for line in text:
            match = re.match(r"\s*set\s+(reserved_\w+)\s+(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").split()
    return values["reserved_layers"], int(values["reserved_period"][0]), int(values["reserved_phase"][0])


# ============================================================================
# DEF header
# ============================================================================

def def_header(path):
    """Die box and track positions in um, read up to the components."""
    scale = 1000.0
    die = None
    tracks = {}
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                scale = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = tuple(int(value) / scale for value in match.groups())
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.*?) ;", line)
            if match:
                axis, start, count, step, layers = match.groups()
                for layer in layers.split():
                    positions = tracks.setdefault((layer, axis), set())
                    positions.update((int(start) + index * int(step)) / scale for index in range(int(count)))
    return die, {key: sorted(values) for key, values in tracks.items()}


# ============================================================================
# Technology LEF
# ============================================================================

def layer_rules(path):
    """Direction, width and spacing in um of each routing layer."""
    rules = {}
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            # Layer definitions open without a semicolon, unlike layers named in vias.
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
                rules[layer] = {}
            elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
                layer = None
            elif layer is not None and words[0] in ("DIRECTION", "WIDTH", "SPACING") and words[0].lower() not in rules[layer]:
                value = words[1]
                rules[layer][words[0].lower()] = value if words[0] == "DIRECTION" else float(value)
    return rules


# ============================================================================
# Reserved tracks
# ============================================================================

def reserved_tracks(tracks, rules, layer, period, phase):
    """Reserved track positions of a layer, counted in its preferred direction."""
    horizontal = rules[layer]["direction"] == "HORIZONTAL"
    positions = tracks[(layer, "Y" if horizontal else "X")]
    return horizontal, positions[phase::period]
