#!/usr/bin/env python3
"""Writes the ring_controller mutants of ring_controller.sby through mutate.py."""

import mutate

mutate.MUTANTS.update({
    # survivor 99 of the top's draw
    "ack_idle": [
        ("ring_controller.sv", [
            ("module ring_controller (", "module ring_controller_mutant ("),
            ("rx_target <= 3'd4 && !ack_seen) begin", "rx_target <= 3'd4) begin"),
        ]),
    ],
    "ack_request": [
        ("ring_controller.sv", [
            ("module ring_controller (", "module ring_controller_mutant ("),
            ("ring_state == RING_REQUEST && !ring_req && !ack_seen) begin",
             "ring_state == RING_REQUEST && !ring_req) begin"),
        ]),
    ],
    "idle_blocked": [
        ("ring_controller.sv", [
            ("module ring_controller (", "module ring_controller_mutant ("),
            ("rx_target <= 3'd4 && !ack_seen) begin", "rx_target <= 3'd4 && 1'b0) begin"),
        ]),
    ],
})

if __name__ == "__main__":
    mutate.main()
