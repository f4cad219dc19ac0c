620dd9f4540646ad70322f5b570a0a931cb9b1fdea3836812ec2e46ec8d4a4d4  release 1.1 final DEF (R19), written by scripts/eco_start.py --write
