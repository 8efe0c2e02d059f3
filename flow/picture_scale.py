# ==============================================================================
# picture_scale.py
# Scales a layout picture down to a small PNG
# ==============================================================================

import pya

image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError(f"cannot write {target}")
