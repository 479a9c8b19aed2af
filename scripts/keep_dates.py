#!/usr/bin/env python3
"""Gives each unchanged committed file back the date that the last build saw.

Make rebuilds by file dates, and a new checkout dates every file anew, so an
unchanged script would rebuild every stage after it. This keeps, under build/,
the content hash and date of each committed file as a build last saw it; a file
whose content is unchanged gets that date back, and a changed or new file is
recorded with its own. Without git or without build/ it does nothing.
"""
import hashlib
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.tsv")


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    if not os.path.isdir("build"):
        return 0
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return 0
    old = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            for line in handle:
                path, digest, stamp = line.rstrip("\n").split("\t")
                old[path] = (digest, int(stamp))
    new = {}
    restored = 0
    for name in listing.decode().split("\0"):
        if not name or not os.path.isfile(name) or os.path.islink(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        status = os.stat(name)
        if name in old and old[name][0] == digest:
            if status.st_mtime_ns != old[name][1]:
                os.utime(name, ns=(status.st_atime_ns, old[name][1]))
                restored += 1
            new[name] = old[name]
        else:
            new[name] = (digest, status.st_mtime_ns)
    with open(RECORD + ".tmp", "w") as handle:
        for name in sorted(new):
            handle.write("%s\t%s\t%d\n" % (name, new[name][0], new[name][1]))
    os.replace(RECORD + ".tmp", RECORD)
    if restored:
        print("keep_dates: %d unchanged files dated as the last build saw them" % restored, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
