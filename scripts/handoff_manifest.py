import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST.txt"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    folder = Path(sys.argv[1])
    runs = dict(argument.split("=", 1) for argument in sys.argv[2:])
    files = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name != MANIFEST)

    # Every file must have its run, and every run its file.
    unlisted = [name for name in files if name not in runs]
    missing = [name for name in runs if name not in files]
    if unlisted or missing:
        for name in unlisted:
            print(f"manifest: {folder / name} has no run", file=sys.stderr)
        for name in missing:
            print(f"manifest: {folder / name} is missing", file=sys.stderr)
        sys.exit(1)

    lines = [
        f"# Hand-off of {folder.name}, every file but this one.",
        f"commit {commit()}",
        "",
        "# file\tbytes\tsha256\trun",
    ]
    for name in files:
        path = folder / name
        lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{runs[name]}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files of {folder.name}")


if __name__ == "__main__":
    main()
