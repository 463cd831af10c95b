import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))


def run_script(name, *arguments, timeout=600):
    result = subprocess.run([sys.executable, str(SCRIPTS / name)] + [str(argument) for argument in arguments],
                            capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def script():
    return run_script
