#!/usr/bin/env python3
import sys

from PIL import Image

source, target, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
image = Image.open(source).convert("RGB")
size = (round(image.width * scale), round(image.height * scale))
image.resize(size, Image.LANCZOS).quantize(colors=32).save(target, optimize=True)
