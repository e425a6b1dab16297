#!/usr/bin/env python3
# ============================================================================
# manifest.py    Hashes of the built netlists, DEF and GDS
# ============================================================================

# scripts/manifest.py revd=build/maltase_rect_revd \
#     --synth revd=build/maltase_rect_revd/synth.v --output MANIFEST
# scripts/manifest.py --compare RELEASE_MANIFEST --against MANIFEST
# Exit status 1 on a difference, 2 when an input can't be read.

import argparse
import hashlib
import os
import sys

ROLES = [
    ("synth", None),
    ("def", "final.def"),
    ("netlist", "final.v"),
    ("gds", "final.gds"),
]

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
HEADER = 0x0002


class ManifestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

def plain_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Every GDSII stream carries its write time in BGNLIB and each BGNSTR, so two
# streams of the same layout differ in those 24 bytes alone. They are zeroed
# before hashing, and any record that does not parse stops the manifest.
def gds_hash(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    first = True
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ManifestError(f"{path}: record header cut short at byte {position}")
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2] << 8 | data[position + 3]
        if first and kind != HEADER:
            raise ManifestError(f"{path}: first record is 0x{kind:04x}, not HEADER")
        first = False
        if length < 4 or length % 2:
            raise ManifestError(f"{path}: record 0x{kind:04x} at byte {position} has length {length}")
        if position + length > len(data):
            raise ManifestError(f"{path}: record 0x{kind:04x} at byte {position} runs past the end")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ManifestError(f"{path}: record 0x{kind:04x} at byte {position} has length {length}, not 28")
            data[position + 4:position + 28] = bytes(24)
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ManifestError(f"{path}: no ENDLIB record")

    # Tape block padding after ENDLIB is zeros
    if any(data[position:]):
        raise ManifestError(f"{path}: data after ENDLIB at byte {position}")
    return hashlib.sha256(data).hexdigest()


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def named_paths(entries, option):
    named = {}
    for entry in entries:
        name, separator, path = entry.partition("=")
        if not separator or not name or not path:
            raise ManifestError(f"{option} takes NAME=PATH, not {entry}")
        if name in named:
            raise ManifestError(f"{option} names {name} twice")
        named[name] = path
    return named


def listed_path(path, root, prefix):
    relative = os.path.relpath(os.path.abspath(path), root)
    if relative.startswith(os.pardir):
        raise ManifestError(f"{path} lies outside the root {root}")
    return os.path.join(prefix, relative) if prefix else relative


def build_manifest(configurations, synths, root, prefix):
    lines = []
    for name, build in configurations.items():
        for role, file_name in ROLES:
            path = synths.get(name, os.path.join(build, "synth.v")) if role == "synth" else os.path.join(build, file_name)
            if not os.path.isfile(path):
                raise ManifestError(f"{name}: {role} file {path} not found")
            digest = gds_hash(path) if role == "gds" else plain_hash(path)
            size = os.path.getsize(path)
            lines.append(f"{digest}  {size:>11}  {name:<12} {role:<8} {listed_path(path, root, prefix)}")
    return lines


def read_manifest(path):
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or len(fields[0]) != 64 or not fields[1].isdigit():
                raise ManifestError(f"{path}:{number}: not a manifest line")
            digest, size, name, role, listed = fields
            if (name, role) in entries:
                raise ManifestError(f"{path}:{number}: {name} {role} listed twice")
            entries[(name, role)] = (digest, int(size), listed)
    if not entries:
        raise ManifestError(f"{path}: no manifest line")
    return entries


def differences(reference, current, reference_name, current_name):
    found = []
    for key in sorted(set(reference) | set(current)):
        name, role = key
        if key not in current:
            found.append(f"{name} {role}: only in {reference_name}")
            continue
        if key not in reference:
            found.append(f"{name} {role}: only in {current_name}")
            continue
        old_digest, old_size, old_path = reference[key]
        new_digest, new_size, new_path = current[key]
        if old_path != new_path:
            found.append(f"{name} {role}: path {old_path} against {new_path}")
        if old_size != new_size:
            found.append(f"{name} {role}: size {old_size} against {new_size} bytes")
        if old_digest != new_digest:
            found.append(f"{name} {role}: sha256 {old_digest[:16]} against {new_digest[:16]}")
    return found


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hashes of the built netlists, DEF and GDS")
    parser.add_argument("configurations", nargs="*", metavar="NAME=BUILD")
    parser.add_argument("--synth", action="append", default=[], metavar="NAME=NETLIST",
                        help="synthesized netlist of a configuration (default BUILD/synth.v)")
    parser.add_argument("--root", default=".", help="folder the listed paths count from (default .)")
    parser.add_argument("--prefix", default="", help="put in front of every listed path")
    parser.add_argument("--output", help="manifest file (default standard output)")
    parser.add_argument("--compare", metavar="MANIFEST", help="manifest to compare with")
    parser.add_argument("--against", metavar="MANIFEST",
                        help="compare with this manifest instead of the configurations' own")
    arguments = parser.parse_args()

    try:
        current = None
        current_name = arguments.against
        if arguments.against:
            if arguments.configurations or not arguments.compare:
                raise ManifestError("--against goes with --compare and no configuration")
            current = read_manifest(arguments.against)
        else:
            configurations = named_paths(arguments.configurations, "a configuration")
            if not configurations:
                raise ManifestError("name at least one configuration as NAME=BUILD")
            synths = named_paths(arguments.synth, "--synth")
            unknown = sorted(set(synths) - set(configurations))
            if unknown:
                raise ManifestError(f"--synth names {', '.join(unknown)}, which is no configuration")
            lines = build_manifest(configurations, synths, os.path.abspath(arguments.root), arguments.prefix)
            text = "\n".join(lines) + "\n"
            if arguments.output:
                with open(arguments.output, "w") as stream:
                    stream.write(text)
                current_name = arguments.output
            elif not arguments.compare:
                sys.stdout.write(text)
            if arguments.compare:
                current_name = current_name or "this build"
                current = {}
                for line in lines:
                    digest, size, name, role, listed = line.split()
                    current[(name, role)] = (digest, int(size), listed)

        if arguments.compare:
            reference = read_manifest(arguments.compare)
            found = differences(reference, current, arguments.compare, current_name)
            for line in found:
                print(line)
            if found:
                print(f"MANIFEST DIFFERS: {len(found)} differences")
                return 1
            print(f"MANIFEST EQUAL: {len(reference)} files")
    except (ManifestError, OSError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
