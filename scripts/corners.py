# Corners of the kit

NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def expand(path, role):
    """A path for one corner: {role} is slow, typ or fast, {corner} the kit's corner name."""
    return path.replace("{role}", role).replace("{corner}", NAMES[role])
