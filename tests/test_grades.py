"""The two speed grades judge one design: their design files and sign-off configurations
may differ only in the clock periods, the limits, the functional SDC and the workload's period."""
import json
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

GRADES = {
    "1125": {"design": "design.json", "config": "signoff/cloister_srp.toml", "clk": 0.889},
    "1250": {"design": "design_1250.json", "config": "signoff/cloister_srp_1250.toml", "clk": 0.8},
}


def design(grade):
    return json.loads((ROOT / GRADES[grade]["design"]).read_text())


def config(grade):
    return tomllib.loads((ROOT / GRADES[grade]["config"]).read_text())


def without_clocks(data):
    return {key: value for key, value in data.items() if key != "clocks"}


def grade_free(data):
    data = dict(data)
    for key in ("include", "design"):
        data.pop(key)
    data["mode"] = [mode for mode in data["mode"] if mode["name"] != "func"]
    data["power"] = {key: value for key, value in data["power"].items() if key != "workload"}
    return data


def test_design_files_differ_only_in_clocks():
    assert without_clocks(design("1125")) == without_clocks(design("1250"))


def test_clock_periods():
    for grade, files in GRADES.items():
        periods = {clock["port"]: clock["period_ns"] for clock in design(grade)["clocks"]}
        assert periods == {"clk": files["clk"], "clk_csr": 2 * files["clk"]}, grade
        for clock in design(grade)["clocks"]:
            assert clock["target_ns"] == clock["period_ns"], grade


def test_configurations_differ_only_in_grade():
    assert grade_free(config("1125")) == grade_free(config("1250"))


def test_each_configuration_names_its_grade():
    fast = config("1250")
    slow = config("1125")
    assert fast["include"] == "signoff/cloister_srp_1250.limits.toml"
    assert slow["include"] == "signoff/cloister_srp.limits.toml"
    assert fast["design"] == "design_1250.json"
    assert slow["design"] == "design.json"
    assert [mode["sdc"] for mode in fast["mode"] if mode["name"] == "func"] == [["constraints/func_1250.sdc"]]
    assert [mode["sdc"] for mode in slow["mode"] if mode["name"] == "func"] == [["constraints/func.sdc"]]
    assert fast["power"]["workload"] == "test=workload +period_ns=0.8"
    assert slow["power"]["workload"] == "test=workload"
