{"top": "eco_select", "files": ["tests/cases/eco_select/eco_select.sv"], "inc": []}
