import pya

# The placed cells only show at full resolution, so the picture is drawn large and scaled down.
picture = pya.QImage(input)
picture.scaledToWidth(int(width), pya.Qt.SmoothTransformation).save(output, "PNG")
