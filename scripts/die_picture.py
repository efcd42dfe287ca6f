# Die pictures drawn with KLayout

import klayout.db as kdb
import klayout.lay as klay

# Stock dither patterns of KLayout
SOLID = 0
HOLLOW = 1


class DiePicture:
    """Shapes in microns on named layers, one colour each, written to a PNG"""

    def __init__(self, name="store_queue"):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = {}
        self.styles = []

    def add_layer(self, name, colour, pattern=SOLID, line_width=None):
        number = len(self.styles) + 1
        self.layers[name] = self.layout.layer(number, 0)
        self.styles.append((number, colour, pattern, line_width))

    def shapes(self, name):
        return self.top.shapes(self.layers[name])

    def box(self, name, x1, y1, x2, y2):
        self.shapes(name).insert(kdb.DBox(x1, y1, x2, y2))

    def outline(self, name, x1, y1, x2, y2, width):
        points = [kdb.DPoint(x1, y1), kdb.DPoint(x2, y1), kdb.DPoint(x2, y2), kdb.DPoint(x1, y2), kdb.DPoint(x1, y1)]
        self.shapes(name).insert(kdb.DPath(points, width))

    def line(self, name, x1, y1, x2, y2):
        self.shapes(name).insert(kdb.DEdge(x1, y1, x2, y2))

    def text(self, name, x, y, string, height):
        glyphs = self.glyphs(string, height)
        self.shapes(name).insert(glyphs.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))

    def text_width(self, string, height):
        return self.glyphs(string, height).bbox().width() * self.layout.dbu

    def glyphs(self, string, height):
        generator = kdb.TextGenerator.default_generator()
        return generator.text(string, self.layout.dbu, height / generator.dheight())

    def bbox(self):
        return self.top.dbbox()

    def save(self, path, width, height, box=None):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        for number, colour, pattern, line_width in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            if line_width is not None:
                properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        if box is None:
            view.zoom_fit()
        else:
            view.zoom_box(box)
        view.save_image(path, width, height)
