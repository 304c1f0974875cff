{
    "layers": {
        "Metal1": {
            "layer": 8, "datatype": 0, "name": "Metal1",
            "space_to_outline": 1.0,
            "non-opc": {"datatype": 22, "width": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0], "height": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.42}
        },
        "Metal2": {
            "layer": 10, "datatype": 0, "name": "Metal2",
            "space_to_outline": 1.0,
            "non-opc": {"datatype": 22, "width": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0], "height": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.42}
        },
        "Metal3": {
            "layer": 30, "datatype": 0, "name": "Metal3",
            "space_to_outline": 1.0,
            "non-opc": {"datatype": 22, "width": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0], "height": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.42}
        },
        "Metal4": {
            "layer": 50, "datatype": 0, "name": "Metal4",
            "space_to_outline": 1.0,
            "non-opc": {"datatype": 22, "width": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0], "height": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0],
                        "space_to_fill": 0.6, "space_to_non_fill": 0.42}
        },
        "Metal5": {
            "layer": 67, "datatype": 0, "name": "Metal5",
            "space_to_outline": 1.0,
            "non-opc": {"datatype": 22, "width": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0], "height": [5.0, 4.0, 3.0, 2.0, 1.5, 1.0],
                        "space_to_fill": 1.0, "space_to_non_fill": 0.42}
        },
        "TopMetal1": {
            "layer": 126, "datatype": 0, "name": "TopMetal1",
            "space_to_outline": 3.0,
            "non-opc": {"datatype": 22, "width": [10.0, 8.0, 5.0], "height": [10.0, 8.0, 5.0],
                        "space_to_fill": 3.0, "space_to_non_fill": 3.0}
        }
    }
}
