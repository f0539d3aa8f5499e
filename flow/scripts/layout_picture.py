# Picture of the final GDS, routing layers M2 to M9 only, for the run records
# Cell layers and the placement boundary would cover the routing.
# Run: klayout -zz -rd gds=FILE -rd png=FILE -r flow/scripts/layout_picture.py
import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
routing = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = (props.source_layer, props.source_datatype) in routing
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(png, 1600, 960)
print(f"layout_picture: wrote {png}")
