#!/usr/bin/env python3
# Source dates by content
#
# A fresh checkout gives every file a new date, so make would redo every stage. This script keeps a record
# of each source file's content hash and date in the build folder; a file whose content is unchanged gets its
# recorded date back, and a changed or new file is recorded with its own date.
import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    record_path = sys.argv[1]
    paths = [path for path in sys.argv[2:] if os.path.isfile(path)]
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except (OSError, ValueError):
        record = {}

    # Restore or record each file
    restored = 0
    for path in paths:
        key = os.path.relpath(path)
        content = digest(path)
        entry = record.get(key)
        if entry and entry["sha256"] == content:
            if os.stat(path).st_mtime != entry["mtime"]:
                os.utime(path, (entry["mtime"], entry["mtime"]))
                restored += 1
        else:
            record[key] = {"sha256": content, "mtime": os.stat(path).st_mtime}

    # Write the record
    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".tmp", record_path)
    print(f"restore_dates: {len(paths)} sources, {restored} dates restored")


if __name__ == "__main__":
    main()
