import json
import os
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def model_files(design_json):
    with open(design_json) as text:
        macros = json.load(text)["macros"]
    files = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
             f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    return files + [f"{KIT}/sg13g2_sram/verilog/{macro}.v" for macro in macros]


def design_files(design_json):
    with open(design_json) as text:
        return json.load(text)["files"]


def simulate(simulator, top, files, work, plusargs=(), timeout=900):
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return None, f"missing {' '.join(missing[:3])}"
    os.makedirs(work, exist_ok=True)
    file_list = os.path.join(work, f"{top}.f")
    # Without FUNCTIONAL the SRAM models take their inputs through nets that only timing checks
    # drive, and those stay undriven in a run without specify blocks.
    with open(file_list, "w") as text:
        text.write("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")
    log_path = os.path.join(work, f"{top}.log")
    try:
        result = subprocess.run(simulator.split() + [top, file_list, *plusargs], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError as error:
        return None, f"cannot start the simulator ({error})"
    except subprocess.TimeoutExpired:
        return None, f"the simulator ran past {timeout} s"
    with open(log_path, "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout
