"""Reading a GDS and its top cell for the project's whole-die checks."""

import klayout.db as kdb


def read_top(path, top_name, tag):
    """(layout, top cell) of a GDS, or None after printing 'TAG ERROR: ...'
    when the file cannot be read or its top cell is not clear."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises RuntimeError for most
        print(f"{tag} ERROR: cannot read {path}: {error}")
        return None
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            print(f"{tag} ERROR: no cell {top_name} in {path}")
            return None
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"{tag} ERROR: {len(tops)} top cells in {path}; name one with --top")
        return None
    return layout, tops[0]
