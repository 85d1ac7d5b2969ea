"""CAT chip reference model."""

import importlib


def __getattr__(name):
    # Loaded on first use, so that `python3 -m model.cat_model` runs the
    # module only once.
    module = importlib.import_module(".cat_model", __name__)
    return getattr(module, name)
