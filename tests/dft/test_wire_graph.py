"""Scan branch of a routed net (scripts/wire_graph.py), on wires written out by hand."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import wire_graph  # noqa: E402


def pin(edges, layer, x, y):
    return wire_graph.nodes_on(edges, [(layer, x - 1, y - 1, x + 1, y + 1)])


class WireGraphTest(unittest.TestCase):
    def test_branch_to_scan_pin(self):
        # Driver at 0, logic load at 100 along Metal2, scan pin 30 up from x = 40 on Metal3
        segments = [("Metal2", (0, 0), (100, 0)), ("Metal3", (40, 0), (40, 30))]
        vias = [(("Metal2", 40, 0), ("Metal3", 40, 0))]
        edges = wire_graph.build(segments, vias)
        pins = {"driver": (pin(edges, "Metal2", 0, 0), True),
                "load": (pin(edges, "Metal2", 100, 0), True),
                "scan": (pin(edges, "Metal3", 40, 30), True)}
        self.assertEqual(wire_graph.branch_length(edges, pins, {"scan"}), (30, 130))

    def test_wire_through_a_diode_pin(self):
        # As net adc_data[107] of run signoff-9: the trunk from the driver ends on a diode's pin,
        # and the wire to the partition's input starts again from another point of that pin.
        # The two pieces meet only in the pin, and the scan pin hangs 5 off the driver.
        segments = [("Metal2", (0, 0), (0, 5)),
                    ("Metal4", (0, 0), (1000, 0)),
                    ("Metal1", (1000, 0), (1004, 0)),
                    ("Metal3", (1004, 0), (1050, 0))]
        vias = [(("Metal2", 0, 0), ("Metal4", 0, 0)),
                (("Metal1", 1000, 0), ("Metal4", 1000, 0)),
                (("Metal1", 1004, 0), ("Metal3", 1004, 0))]
        # The diode's Metal1 pin covers both via points but the piece between them is left out,
        # as the router leaves it: the pin itself joins them
        segments = [segment for segment in segments if segment[0] != "Metal1"]
        edges = wire_graph.build(segments, vias)
        diode = wire_graph.nodes_on(edges, [("Metal1", 999, -1, 1005, 1)])
        self.assertEqual(len(diode), 2)
        pins = {"driver": (pin(edges, "Metal2", 0, 0), True),
                "scan": (pin(edges, "Metal2", 0, 5), True),
                "diode": (diode, False),
                "partition": (pin(edges, "Metal3", 1050, 0), True)}
        branch, total = wire_graph.branch_length(edges, pins, {"scan"})
        self.assertEqual(total, 1051)
        self.assertEqual(branch, 5)

    def test_diode_branch_is_not_kept(self):
        # A diode on a stub of its own: its stub goes with the scan branch only if it hangs there
        segments = [("Metal2", (0, 0), (100, 0)), ("Metal2", (50, 0), (50, 8))]
        edges = wire_graph.build(segments, [])
        pins = {"driver": (pin(edges, "Metal2", 0, 0), True),
                "load": (pin(edges, "Metal2", 100, 0), True),
                "diode": (pin(edges, "Metal2", 50, 8), False)}
        self.assertEqual(wire_graph.branch_length(edges, pins, set()), (8, 108))

    def test_pin_off_the_wire_fails(self):
        edges = wire_graph.build([("Metal2", (0, 0), (100, 0))], [])
        pins = {"driver": (pin(edges, "Metal2", 0, 0), True),
                "scan": (pin(edges, "Metal2", 300, 0), True)}
        with self.assertRaises(ValueError):
            wire_graph.branch_length(edges, pins, {"scan"})


if __name__ == "__main__":
    unittest.main()
