# ============================================================================
# stream.py: GDS of the routed block through KLayout
# ============================================================================

import os
import subprocess
import sys

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
views = os.path.abspath(os.path.join(os.environ.get("FLOW_BUILD", "build/flow"), "views"))
srams = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"]

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with warnings only.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
        os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
lefs += [os.path.join(platform, "lef", name + ".lef") for name in srams]
subprocess.run([sys.executable, os.path.join(flow_home, "util", "generate_klayout_tech.py"),
                "--template", os.path.join(platform, "KLayout", "asap7.lyt"),
                "--output", os.path.join(views, "cdec.lyt"),
                "--lef-files", *lefs,
                "--reference-dir", views,
                "--map-files", *[os.path.join(platform, name) for name in os.listdir(platform) if name.endswith("map")]],
               check=True)

# The fake SRAMs have no layout, so their cells stay empty in the stream.
gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
       os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds")]
environment = dict(os.environ, GDS_ALLOW_EMPTY="fake.*")
subprocess.run(["klayout", "-zz",
                "-rd", "design_name=cdec",
                "-rd", "in_def=" + os.path.join(views, "cdec.def"),
                "-rd", "in_files=" + " ".join(gds),
                "-rd", "seal_file=",
                "-rd", "out_file=" + os.path.join(views, "cdec.gds"),
                "-rd", "tech_file=" + os.path.join(views, "cdec.lyt"),
                "-rd", "layer_map=",
                "-r", os.path.join(flow_home, "util", "def2stream.py")],
               env=environment, check=True)
