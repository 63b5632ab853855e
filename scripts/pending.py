import pathlib


def pending_keys(path):
    """Keys of the rows in signoff/pending; a missing file lists none."""
    path = pathlib.Path(path)
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}
