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

    def test_other_arrangement_in_a_narrow_spine(self):
        geometry = unit_plan.Geometry.from_partitions(self.case["core"], self.case["partitions"],
                                                      self.case["site_width"]).with_spine(700.0)
        srams = unit_plan.sram_boxes(geometry, "R90", self.case["sram_size"], self.case["sram_channel"])
        results = unit_plan.compare(geometry, "R90", srams, self.case["sram_size"], self.case["sram_channel"],
                                    self.case["sram_halo"], self.case["cell_areas"], self.case["utilization"])
        self.assertIn("plan", results["R90"])
        self.assertIn("wider than the spine", results["R0"]["error"])
        self.assertIn("unit plan R0: none", "".join(unit_plan.report_result("R0", results["R0"], [])))


class GrowthTest(unittest.TestCase):
    def test_flip_flops_and_cells_grow_apart(self):
        growth = floorplan_db.Growth(1.2, 25.0)
        areas = unit_plan.grown_areas({"u_regs": (10000.0, 100), "u_nco": (5000.0, 0)}, growth)
        self.assertAlmostEqual(areas["u_regs"], 10000.0 * 1.2 + 100 * 25.0)
        self.assertAlmostEqual(areas["u_nco"], 6000.0)

    def test_placed_level_held_to_its_routed_band(self):
        growth = {"FLOORPLAN_UTILIZATION": 0.54, "FLOORPLAN_FLOP_AREA_AFTER_PLACEMENT": 13.0,
                  "FLOORPLAN_PLACED_GROWTH": 1.01}
        # 49.5% placed with 2,000 flip-flops routes at 49.5% x 1.01 + 26,000 / 680,000 = 53.8%
        passed, message = check_floorplan.utilization_verdict(336600.0, 680000.0, 2000, False, growth)
        self.assertTrue(passed, message)
        self.assertIn("53.8% when routed", message)
        # The same cells in release 1.0's larger partition would route at 52.0%
        passed, message = check_floorplan.utilization_verdict(336600.0, 701298.0, 2000, False, growth)
        self.assertFalse(passed, message)
        passed, message = check_floorplan.utilization_verdict(390000.0, 680000.0, 2000, True, growth)
        self.assertFalse(passed, message)
        self.assertIn("57.4% routed", message)


class PortTest(unittest.TestCase):
    def setUp(self):
        self.case = load_case()
        self.geometry = unit_plan.Geometry.from_partitions(self.case["core"], self.case["partitions"],
                                                           self.case["site_width"])
        self.srams = [tuple(box) for box in self.case["srams"]]

    def test_ports_opposite_the_hub(self):
        # The north partitions' ports start 13.86 um above their inner edge at 1,205.82 um
        hub = [1205.82 + 13.86 + step for step in range(0, 320, 10)]
        self.assertEqual(unit_plan.ports_opposite_srams(self.geometry, self.srams, self.case["sram_halo"], hub), [])

    def test_ports_opposite_the_srams(self):
        # 100 um more span reaches the north R90 pair's halo at 1,552.9 um
        ports = [1205.82 + 13.86 + step for step in range(0, 420, 10)]
        opposite = unit_plan.ports_opposite_srams(self.geometry, self.srams, self.case["sram_halo"], ports)
        self.assertEqual(len(opposite), sum(1 for port in ports if port >= 1552.9))
        self.assertGreater(len(opposite), 0)

    def test_port_span(self):
        heights = [13.86 + step for step in range(0, 312, 4)]
        self.assertEqual(check_floorplan.port_span_faults(heights, 1118.88, 333.78, 470.0), [])
        faults = check_floorplan.port_span_faults(heights, 1118.88, 333.78, 800.0)
        self.assertEqual(len(faults), 1)
        self.assertIn("under the 800.00 um", faults[0])
        faults = check_floorplan.port_span_faults(heights + [400.0], 1118.88, 333.78, 470.0)
        self.assertIn("1 ports above the end of their span", faults[0])


if __name__ == "__main__":
    unittest.main()
