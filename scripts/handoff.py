import hashlib
import os
import subprocess
import sys

destination = os.environ["HANDOFF_DIR"]
views = os.environ["HANDOFF_VIEWS"].split()
reports = dict(entry.split("=", 1) for entry in os.environ["HANDOFF_REPORTS"].split())
manifest = os.path.join(destination, "manifest.txt")


def stop(message):
    print(f"handoff: FAIL {message}; no manifest written")
    sys.exit(1)


# an old manifest must never describe new files
os.makedirs(destination, exist_ok=True)
if os.path.exists(manifest):
    os.remove(manifest)

files = {os.path.basename(path): path for path in views}
files.update(reports)
missing = [path for path in files.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    stop("missing or empty: " + ", ".join(missing))

# The reports must have been made from these views, so none may be older than the newest view.
newest_view = max(os.path.getmtime(path) for path in views)
stale = [path for path in reports.values() if os.path.getmtime(path) < newest_view]
if stale:
    stop("older than the views: " + ", ".join(stale))

try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    stop(f"no commit: {error}")
if changes.strip():
    commit += " with uncommitted changes"

for name in os.listdir(destination):
    if name not in files:
        os.remove(os.path.join(destination, name))

rows = []
for name, path in files.items():
    digest = hashlib.sha256()
    partial = os.path.join(destination, name + ".part")
    with open(path, "rb") as source, open(partial, "wb") as copy:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
            copy.write(block)
    size = os.path.getsize(partial)
    if size != os.path.getsize(path):
        stop(f"{path} changed while it was copied")
    os.replace(partial, os.path.join(destination, name))
    rows.append((name, size, digest.hexdigest()))

width = max(len(name) for name, _, _ in rows)
lines = [f"commit {commit}", ""]
lines.append(f"{'file':<{width}}  {'bytes':>10}  sha256")
lines += [f"{name:<{width}}  {size:>10}  {digest}" for name, size, digest in rows]
with open(manifest + ".part", "w") as output:
    output.write("\n".join(lines) + "\n")
os.replace(manifest + ".part", manifest)
print(f"handoff: PASS {len(rows)} files in {destination}, commit {commit}")
