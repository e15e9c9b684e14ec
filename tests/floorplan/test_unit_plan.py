"""Unit plan of the top and its part of the floorplan check. Run with openroad -python -exit."""

import contextlib
import io
import json
import os
import sys
import unittest

sys.dont_write_bytecode = True
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "flow", "floorplan"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_floorplan  # noqa: E402
import floorplan_db  # noqa: E402
import unit_plan  # noqa: E402


def load_case():
    with open(os.path.join(ROOT, "tests", "cases", "unit_plan_top.json")) as stream:
        return json.load(stream)


def evaluate(case, cell_areas, arrangement="R90"):
    geometry = unit_plan.Geometry.from_partitions(case["core"], case["partitions"], case["site_width"])
    srams = [tuple(box) for box in case["srams"]]
    if arrangement != "R90":
        srams = unit_plan.sram_boxes(geometry, arrangement, case["sram_size"], case["sram_channel"])
    return unit_plan.evaluate(arrangement, geometry, srams, case["sram_size"], case["sram_channel"],
                              case["sram_halo"], cell_areas, case["utilization"])


def run_check(case, result, placed):
    check = check_floorplan.Check()
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        check_floorplan.check_unit_plan(check, result, case["sram_halo"], placed)
    return check.failures, output.getvalue()


class UnitPlanTest(unittest.TestCase):
    def setUp(self):
        self.case = load_case()

    def test_units_fit_with_less_area(self):
        smaller = {unit: value * 0.9 for unit, value in self.case["cell_areas"].items()}
        result = evaluate(self.case, smaller)
        self.assertTrue(result["plan"].fits)
        self.assertIsNone(unit_plan.shortfall(result))
        self.assertLessEqual(result["spine"], result["plan"].geometry.spine_width)
        for unit, value in smaller.items():
            self.assertAlmostEqual(result["plan"].region_area(unit), value / self.case["utilization"], delta=1.0)

    def test_regions_stay_in_the_free_area(self):
        plan = evaluate(self.case, self.case["cell_areas"])["plan"]
        zones = plan.zones
        for unit, bands in plan.regions.items():
            for zone, box in bands:
                outer = zones[zone]
                self.assertTrue(outer[0] - 1e-6 <= box[0] and box[2] <= outer[2] + 1e-6 and
                                outer[1] - 1e-6 <= box[1] and box[3] <= outer[3] + 1e-6, f"{unit} leaves {zone}")
        halos = [floorplan_db.clip(floorplan_db.grow(box, self.case["sram_halo"]), self.case["core"])
                 for box in plan.srams]
        self.assertAlmostEqual(plan.free_area + floorplan_db.union_area(halos),
                               floorplan_db.union_area(list(plan.zones.values()) + halos), delta=1.0)

    def test_current_top_does_not_fit(self):
        result = evaluate(self.case, self.case["cell_areas"])
        self.assertFalse(result["plan"].fits)
        self.assertIn("u_norm_coef", result["plan"].short)
        self.assertAlmostEqual(result["spine"], self.case["spine_needed"], delta=1.0)
        self.assertIn("do not fit", unit_plan.shortfall(result))

    def test_area_left_by_each_arrangement(self):
        for arrangement, free_area in self.case["free_area"].items():
            plan = evaluate(self.case, self.case["cell_areas"], arrangement)["plan"]
            self.assertAlmostEqual(plan.free_area, free_area, delta=1.0, msg=arrangement)
            lying = {box[2] - box[0] > box[3] - box[1] for box in plan.srams}
            self.assertEqual(lying, {arrangement == "R0"})

    def test_unknown_unit_fails(self):
        areas = dict(self.case["cell_areas"], u_spare=100.0)
        with self.assertRaises(floorplan_db.FloorplanError):
            evaluate(self.case, areas)

    def test_check_passes_a_fitting_plan(self):
        smaller = {unit: value * 0.9 for unit, value in self.case["cell_areas"].items()}
        result = evaluate(self.case, smaller)
        box = result["plan"].regions["u_fe_io"][0][1]
        failures, output = run_check(self.case, result, {"u_fe_io": [(box, 10.0)]})
        self.assertEqual(failures, 0, output)
        self.assertIn("ok   unit plan", output)
        self.assertIn("u_fe_io: 1 cells, 10 um2", output)
        self.assertIn("100% of the cells inside", output)

    def test_check_fails_units_that_do_not_fit(self):
        result = evaluate(self.case, self.case["cell_areas"])
        failures, output = run_check(self.case, result, {})
        self.assertEqual(failures, 1, output)
        self.assertIn("FAIL unit plan: the units do not fit", output)


if __name__ == "__main__":
    unittest.main()
