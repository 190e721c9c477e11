#!/usr/bin/env python3
# Layout digest of a final database and its GDS

import argparse
import hashlib
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb_python  # noqa: E402

HEADER = "# layout digest written by scripts/layout_digest.py: revision, item, count, SHA-256"
ITEMS = ("instances", "wires", "gds")
REVISIONS = ("base", "strip")
# A revision's layout, or a late change's layout of it (base_tpc_alternate)
LAYOUT = re.compile(r"^(base|strip)(_[a-z0-9_]+)?$")


def layout_name(text):
    if not LAYOUT.match(text):
        raise argparse.ArgumentTypeError(f"{text} is not a revision or a change of one (base, strip, base_NAME)")
    return text


def layout_order(name):
    revision, _, change = name.partition("_")
    return (change, REVISIONS.index(revision))
WORDS = {"instances": "instances", "wires": "nets with their wires", "gds": "GDS structures"}

# GDS record types
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07

# Each instance as name, master, location, orientation and status, and each
# net's routed wire as the database encodes it, with its special wires
READ_PYTHON = r"""
import hashlib
import json
import os
import re
import shutil

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["DIGEST_ODB"])
block = database.getChip().getBlock()
folder = os.environ["DIGEST_LISTING"]

instances = 0
with open(os.path.join(folder, "instances.tsv"), "w") as stream:
    for inst in block.getInsts():
        x, y = inst.getLocation()
        stream.write(f"{inst.getName()}\t{inst.getMaster().getName()}\t{x}\t{y}\t{inst.getOrient()}\t"
                     f"{inst.getPlacementStatus()}\n")
        instances += 1

nets = 0
with open(os.path.join(folder, "wires.tsv"), "w") as stream:
    for net in block.getNets():
        wire = net.getWire()
        digest = hashlib.sha256()
        elements = 0
        if wire is not None:
            elements = wire.count()
            for index in range(elements):
                digest.update(f"{wire.getOpcode(index)} {wire.getData(index)}\n".encode())
        for special in net.getSWires():
            for box in special.getWires():
                layer = box.getTechLayer()
                name = layer.getName() if layer is not None else "via"
                digest.update(f"{name} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n".encode())
                elements += 1
        stream.write(f"{net.getName()}\t{elements}\t{digest.hexdigest()}\n")
        nets += 1

with open(os.environ["RESULT_JSON"], "w") as stream:
    json.dump({"instances": instances, "nets": nets}, stream)
"""


class DigestError(Exception):
    pass


def read_listing(path):
    """Lines of a listing sorted by their first field, the name."""
    with open(path, encoding="utf-8", errors="surrogateescape") as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    return sorted(lines, key=lambda line: line.split("\t", 1)[0])


def digest_lines(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode("utf-8", errors="surrogateescape") + b"\n")
    return digest.hexdigest()


def database_digest(odb, folder):
    """Instance and wire digests of a database, with their listings written into folder."""
    if not os.path.isfile(odb):
        raise DigestError(f"no database {odb}")
    print(f"layout_digest: reading {odb}", flush=True)
    counts = odb_python.run(READ_PYTHON, {"DIGEST_ODB": os.path.abspath(odb), "DIGEST_LISTING": folder})
    results = {}
    for item, key in (("instances", "instances"), ("wires", "nets")):
        lines = read_listing(os.path.join(folder, f"{item}.tsv"))
        if len(lines) != counts.get(key):
            raise DigestError(f"{len(lines)} {item} listed, openroad counted {counts.get(key)}")
        results[item] = (len(lines), digest_lines(lines))
        print(f"layout_digest: {len(lines)} {WORDS[item]}, sha256 {results[item][1]}", flush=True)
    return results


def gds_digest(path, folder):
    """Digest of a GDS stream with the BGNLIB and BGNSTR time stamps zeroed,
    and a listing of each structure's digest written into folder."""
    if not os.path.isfile(path):
        raise DigestError(f"no GDS {path}")
    print(f"layout_digest: reading {path}", flush=True)
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    # Walk the records and zero the time stamps
    offset = 0
    structures = []
    start = None
    name = ""
    ended = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise DigestError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or length % 2 or offset + length > len(data):
            raise DigestError(f"{path}: a record of length {length} at byte {offset} does not fit the stream")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise DigestError(f"{path}: time stamp record of length {length} at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
        if kind == BGNSTR:
            start = offset
        elif kind == STRNAME:
            name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", errors="replace")
        elif kind == ENDSTR:
            if start is None:
                raise DigestError(f"{path}: ENDSTR without BGNSTR at byte {offset}")
            structures.append(f"{name}\t{hashlib.sha256(data[start:offset + length]).hexdigest()}")
            start = None
        offset += length
        if kind == ENDLIB:
            ended = offset
            break
    if ended is None:
        raise DigestError(f"{path}: no ENDLIB record")
    if any(data[ended:]):
        raise DigestError(f"{path}: data after ENDLIB")

    with open(os.path.join(folder, "gds.tsv"), "w") as stream:
        stream.writelines(line + "\n" for line in structures)
    digest = hashlib.sha256(data[:ended]).hexdigest()
    print(f"layout_digest: {len(structures)} GDS structures, {ended} bytes, sha256 {digest}", flush=True)
    return {"gds": (len(structures), digest)}


def read_record(path):
    """{(revision, item): (count, digest)} of a record file."""
    entries = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise DigestError(f"{path} does not begin with the header line of scripts/layout_digest.py")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 4 or not LAYOUT.match(fields[0]) or fields[1] not in ITEMS or not fields[2].isdigit():
            raise DigestError(f"{path}:{number}: unreadable line: {line}")
        entries[(fields[0], fields[1])] = (int(fields[2]), fields[3])
    return entries


def write_record(path, revision, results):
    entries = read_record(path) if os.path.exists(path) else {}
    for item, value in results.items():
        entries[(revision, item)] = value
    with open(path, "w") as stream:
        stream.write(HEADER + "\n")
        for key in sorted(entries, key=lambda key: (layout_order(key[0]), ITEMS.index(key[1]))):
            count, digest = entries[key]
            stream.write(f"{key[0]} {key[1]} {count} {digest}\n")
    print(f"layout_digest: {revision} written to {path}", flush=True)


def first_difference(old_path, new_path):
    """First entry, by name, that differs between two listings, or None."""
    old = {line.split("\t", 1)[0]: line for line in read_listing(old_path)}
    new = {line.split("\t", 1)[0]: line for line in read_listing(new_path)}
    for name in sorted(old.keys() | new.keys()):
        if name not in new:
            return f"{name} is gone"
        if name not in old:
            return f"{name} is new ({new[name].replace(chr(9), ' ')})"
        if old[name] != new[name]:
            return f"{new[name].replace(chr(9), ' ')}, recorded {old[name].replace(chr(9), ' ')}"
    return None


def compare(record, revision, results, listing, fresh):
    """Differences between a record and fresh results, naming the first entry
    that differs where the listing of the recorded layout is at hand."""
    differences = []
    for item in ITEMS:
        recorded = record.get((revision, item))
        if recorded is None:
            differences.append(f"the record has no {revision} {item} line")
            continue
        count, digest = results[item]
        if (count, digest) == recorded:
            print(f"layout_digest: {revision} {WORDS[item]} as recorded", flush=True)
            continue
        text = f"{revision} {WORDS[item]} differ from the record ({count}, recorded {recorded[0]}"
        name = f"{item}.tsv"
        old_path = os.path.join(listing, name) if listing else ""
        # The stream's digest is not one of its structure listing, so that
        # listing is taken on its count alone
        known = old_path and os.path.exists(old_path) and (
            len(read_listing(old_path)) == recorded[0] if item == "gds"
            else digest_lines(read_listing(old_path)) == recorded[1])
        if known:
            first = first_difference(old_path, os.path.join(fresh, name))
            text += f", first {first})" if first else ", outside the structures)"
        else:
            text += f"; no listing of the recorded layout in {listing} to name the first that differs)"
        differences.append(text)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Digest of a final layout, written to or checked against a record")
    parser.add_argument("--revision", required=True, type=layout_name)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="RECORD", help="record file whose lines of the revision are replaced")
    action.add_argument("--check", metavar="RECORD", help="record file to compare with")
    parser.add_argument("--listing", help="folder for the listings behind the digest (written with --write, "
                        "read with --check to name what differs)")
    args = parser.parse_args()

    try:
        record = None
        if args.check:
            if not os.path.isfile(args.check):
                raise DigestError(f"no record {args.check}")
            print(f"layout_digest: reading the record {args.check}", flush=True)
            record = read_record(args.check)

        # Compute into a fresh folder, kept as the listing when writing
        with tempfile.TemporaryDirectory() as fresh:
            results = database_digest(args.odb, fresh)
            results.update(gds_digest(args.gds, fresh))
            if args.write:
                if args.listing:
                    os.makedirs(args.listing, exist_ok=True)
                    for name in ("instances.tsv", "wires.tsv", "gds.tsv"):
                        shutil.move(os.path.join(fresh, name), os.path.join(args.listing, name))
                    print(f"layout_digest: listings in {args.listing}", flush=True)
                write_record(args.write, args.revision, results)
                return 0
            differences = compare(record, args.revision, results, args.listing, fresh)
    except (DigestError, odb_python.DatabaseError, OSError) as error:
        print(f"layout_digest: {error}", flush=True)
        print(f"LAYOUT DIGEST FAIL: could not run ({str(error).splitlines()[0]})")
        return 1

    for difference in differences:
        print(f"layout_digest: {difference}")
    if differences:
        print(f"LAYOUT DIGEST FAIL: {differences[0]}" +
              (f" (and {len(differences) - 1} more)" if len(differences) > 1 else ""))
        return 1
    counts = ", ".join(f"{results[item][0]} {WORDS[item]}" for item in ITEMS)
    print(f"LAYOUT DIGEST PASS: {args.revision} matches {args.check} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
