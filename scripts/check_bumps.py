#!/usr/bin/env python3
"""Bump source check

Compares the IR sources in the sign-off configuration with the feed points
that the grid script wrote for the built die, so that the IR run never uses
points from another outline.
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_bumps.py SIGNOFF.toml BUMP_SOURCES.toml")
    config_path, built_path = sys.argv[1:]
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
        with open(built_path, "rb") as handle:
            built = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"check_bumps: FAIL, cannot read the sources: {error}")
        return 1

    configured = config.get("power", {}).get("sources", {})
    written = built.get("sources", {})
    failed = 0
    for net in ("VDD", "VSS"):
        mine = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in configured.get(net, []))
        theirs = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in written.get(net, []))
        if not theirs:
            print(f"check_bumps: FAIL {net}, the grid script wrote no points")
            failed += 1
        elif mine != theirs:
            missing = len(set(theirs) - set(mine))
            extra = len(set(mine) - set(theirs))
            print(f"check_bumps: FAIL {net}, {len(mine)} configured points against {len(theirs)} built "
                  f"({missing} missing, {extra} not on the built grid)")
            failed += 1
        else:
            print(f"check_bumps: pass {net}, {len(mine)} points match the built grid")
    print(f"check_bumps: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
