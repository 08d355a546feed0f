#!/usr/bin/env python3
# ============================================================================
# patch_record.py
# Nets and layers that a metal-only patch changed
# ============================================================================

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import base_digest  # noqa: E402


def nets_of(path):
    """Every net's connections and wiring by layer, from the NETS section."""
    nets, inside = {}, False
    for number, words in base_digest.statements(path):
        if words[0] == "NETS":
            inside = True
        elif inside and words[0] == "END":
            return nets
        elif inside and words[0] == "-":
            cursor = base_digest.Cursor(words, number)
            cursor.take()
            name, head, wiring = base_digest.read_net(cursor, special=False)
            nets[name] = (head, wiring)
    raise base_digest.DefError(f"{path}: no NETS section")


def components_of(path):
    return {component[-1] for component in base_digest.read_design(path).components}


def layer_of(key, element):
    """Layer of a wiring element: a via's cut layer, or the metal that a
    path has reached through its vias (VIA23 joins M2 and M3)."""
    words = element.split()
    if "via" in words:
        name = words[words.index("via") + 1]
        return f"V{name[3]}" if name.startswith("VIA") and name[3:5].isdigit() else name
    parts = key.split("/")
    layer = parts[0]
    for via in parts[1:]:
        if via.startswith("VIA") and via[3:5].isdigit():
            low, high = f"M{via[3]}", f"M{via[4]}"
            layer = high if layer == low else low if layer == high else layer
    return layer


def main():
    parser = argparse.ArgumentParser(description="Changes of a metal-only patch")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--patched", required=True, help="DEF of the patched database")
    parser.add_argument("--spares", required=True, help="spare cells wired by the patch, one a line")
    arguments = parser.parse_args()

    # Cells: name, master, status, place and orientation
    moved = sorted(components_of(arguments.base) ^ components_of(arguments.patched))

    # Nets and layers
    before, after = nets_of(arguments.base), nets_of(arguments.patched)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = []
    shapes_added, shapes_removed = Counter(), Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        old_layers = old[1].by_layer if old else {}
        new_layers = new[1].by_layer if new else {}
        changed = False
        for key in set(old_layers) | set(new_layers):
            gone = Counter(old_layers.get(key, [])) - Counter(new_layers.get(key, []))
            come = Counter(new_layers.get(key, [])) - Counter(old_layers.get(key, []))
            for element, count in gone.items():
                shapes_removed[layer_of(key, element)] += count
            for element, count in come.items():
                shapes_added[layer_of(key, element)] += count
            changed = changed or bool(gone) or bool(come)
        if changed or (old and new and old[0] != new[0]):
            rerouted.append(name)

    spares = [line.split()[0] for line in open(arguments.spares) if line.strip()]
    by_type = Counter(name.split("_")[2] for name in spares)

    print(f"spares used        {len(spares)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
    print(f"cells changed      {len(moved)} component lines differ")
    print(f"nets added         {len(added)}, removed {len(removed)}")
    print(f"nets rerouted      {len(rerouted)} (new nets included)")
    layers = sorted(set(shapes_added) | set(shapes_removed), key=lambda layer: (layer[1:], layer))
    print("layer  shapes added  shapes removed")
    for layer in layers:
        print(f"{layer:5}  {shapes_added[layer]:12}  {shapes_removed[layer]:14}")
    for name in rerouted:
        print(f"net {name}")
    return 0 if not moved else 1


if __name__ == "__main__":
    sys.exit(main())
